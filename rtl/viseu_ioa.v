// Coherence ordering agent between a ring stop and a die-to-die link adapter.
module viseu_ioa #(
  parameter HAZARD_ENTRIES = 32
) (
  // CLOCKS, RESETS, TEST
  input  wire         core_clk,
  input  wire         apb_clk,
  input  wire         core_rst_n,
  input  wire         apb_rst_n,
  input  wire         div_align,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  // RING INGRESS
  input  wire         ring_in_valid,
  input  wire [1:0]   ring_in_vc,
  input  wire         ring_in_last,
  input  wire [63:0]  ring_in_hdr,
  input  wire [255:0] ring_in_data,
  output wire [3:0]   ring_in_credit,

  // RING EGRESS
  output wire         ring_out_valid,
  output wire [1:0]   ring_out_vc,
  output wire         ring_out_last,
  output wire [63:0]  ring_out_hdr,
  output wire [255:0] ring_out_data,
  input  wire [3:0]   ring_out_credit,

  // FLIT TRANSMIT
  output wire         flit_tx_valid,
  output wire [511:0] flit_tx_data,
  input  wire         flit_tx_ready,

  // FLIT RECEIVE
  input  wire         flit_rx_valid,
  input  wire [511:0] flit_rx_data,

  // SIDEBAND
  output wire         sb_tx_valid,
  output wire [31:0]  sb_tx_data,
  input  wire         sb_rx_valid,
  input  wire [31:0]  sb_rx_data,

  // APB
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr
);

endmodule
