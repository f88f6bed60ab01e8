// Next state of the port valid register, on the signal polarities of the routed 1.0 database.
module eco1_valid_unit (
  input  wire out_valid_next,
  input  wire link_up_next,
  input  wire link_up_n,                    // link_up, inverted
  input  wire sb_enable_n,                  // sideband gate enable, inverted
  input  wire scan_mode,
  output wire tx_valid_next
);

  wire sb_edge;

  assign sb_edge       = ~sb_enable_n | scan_mode;
  assign tx_valid_next = out_valid_next & (sb_edge ? link_up_next : ~link_up_n);

endmodule
