// Two-flop synchronizer for one asynchronous level.
module sync_2ff #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire reset,
  input  wire async_in,
  output wire sync_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    if (reset) begin
      first_stage  <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage  <= async_in;
      second_stage <= first_stage;
    end
  end

  assign sync_out = second_stage;

endmodule
