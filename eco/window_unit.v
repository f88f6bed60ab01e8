// Window check of the receive side, on the signal polarities of the routed 1.0 database.
module eco1_window_unit (
  input  wire [27:0] flit_ack_n,            // input_flit[358:331], inverted
  input  wire [27:0] flit_credit_n,         // input_flit[390:363], inverted
  input  wire [27:0] write_sequence_n,      // inverted
  input  wire [27:0] ack_count_next,
  input  wire [27:0] credit_count_next,
  input  wire        seq_valid_n,           // input_flit[320], inverted
  output wire        seq_valid_gated_n
);

  reg        window_ok;
  reg  [6:0] ack_step;
  reg  [6:0] ack_window;
  reg  [6:0] credit_step;
  reg  [6:0] credit_window;
  integer    index;

  always @* begin
    window_ok = 1'b1;
    for (index = 0; index < 4; index = index + 1) begin
      ack_step      = ~flit_ack_n[7*index +: 7] - ack_count_next[7*index +: 7];
      ack_window    = ~write_sequence_n[7*index +: 7] - ack_count_next[7*index +: 7];
      credit_step   = ~flit_credit_n[7*index +: 7] - credit_count_next[7*index +: 7];
      credit_window = ~write_sequence_n[7*index +: 7] - credit_count_next[7*index +: 7];
      window_ok     = window_ok & (ack_step <= ack_window) & (credit_step <= credit_window);
    end
  end

  assign seq_valid_gated_n = seq_valid_n | ~window_ok;

endmodule
