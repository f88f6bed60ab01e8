// Sideband input register, on the signal polarities of the routed 1.0 database.
module eco1_sideband_unit (
  input  wire       clk_sb,
  input  wire       sb_reset_n,             // sb_reset, inverted
  input  wire       sb_rx_valid,
  input  wire [3:0] sb_rx_type,             // sb_rx_data[31:28]
  input  wire [7:0] sb_rx_argument,         // sb_rx_data[7:0]
  output reg        rx_word_valid,
  output reg  [3:0] rx_word_type,
  output reg  [7:0] rx_word_argument
);

  always @(posedge clk_sb) begin
    rx_word_valid    <= sb_rx_valid & sb_reset_n;
    rx_word_type     <= sb_rx_type;
    rx_word_argument <= sb_rx_argument;
  end

endmodule
