// Link state of the receive check, on the signal polarities of the routed 1.0 database.
module eco1_receive_unit (
  input  wire link_up_next,
  output wire link_down_next                // link_up_next, inverted
);

  assign link_down_next = ~link_up_next;

endmodule
