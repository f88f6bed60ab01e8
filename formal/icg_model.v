// Behaviour of the kit's integrated clock gate, for the proofs of formal/ only: the
// enable is latched while the clock is low, and the scan enable bypasses it.
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
