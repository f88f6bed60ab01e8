// Ring egress arbitration with ring credits, error beats and the ring output register.
module ring_egress (
  input  wire         clk_core,
  input  wire         core_reset,
  input  wire         flit_edge_next,
  input  wire         link_clear,

  // RECEIVE BUFFER
  input  wire [3:0]   beat_available,
  input  wire         rx_write_valid,
  input  wire [255:0] read_data,
  input  wire [63:0]  read_header,
  input  wire         read_last,
  output wire [3:0]   read_grant,
  output wire         egress_busy,

  // RING
  input  wire [3:0]   ring_out_credit,
  output reg          ring_out_valid,
  output reg  [1:0]   ring_out_vc,
  output reg          ring_out_last,
  output reg  [63:0]  ring_out_hdr,
  output reg  [255:0] ring_out_data
);

  localparam CREDIT_BITS = 8;

  reg  [3:0]               credit_pulse;   // ring_out_credit one cycle late
  reg  [4*CREDIT_BITS-1:0] credit;
  reg  [3:0]               has_credit;
  reg  [3:0]               open;           // last beat out did not end its message
  reg  [1:0]               pointer;        // channel granted last
  reg                      pending;        // beat granted last cycle
  reg  [1:0]               pending_channel;
  reg                      pending_close;

  reg  [3:0]               credit_in;
  reg  [4*CREDIT_BITS-1:0] credit_next;
  reg  [3:0]               has_credit_next;
  wire [3:0]               taken;
  wire [3:0]               close_needed;
  wire [3:0]               candidate;
  wire                     issue;
  reg  [3:0]               grant;
  wire [1:0]               grant_channel;
  reg                      ahead;
  integer                  index;
  integer                  channel;
  integer                  other;

  // RING CREDITS
  // Credit pulses are first registered without a reset. A pulse in the
  // first cycle after core_rst_n rises arrives in the last cycle of the
  // synchronized reset, and this register carries it to the first cycle
  // that counts. Pulses taken while core_rst_n is low are cleared with the
  // count.
  always @(posedge clk_core) begin
    credit_pulse <= ring_out_credit;
  end

  // A grant is charged in the following cycle, while no new grant can be
  // made, so the credit adder stays off the grant path. A full count takes no
  // more credits, so a ring stop that grants without bound cannot wrap it.
  assign taken = {4{pending}} & (4'b0001 << pending_channel);

  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      credit_in[index] = credit_pulse[index] & ~&credit[CREDIT_BITS*index +: CREDIT_BITS];
      credit_next[CREDIT_BITS*index +: CREDIT_BITS] = credit[CREDIT_BITS*index +: CREDIT_BITS]
                                                      + {{(CREDIT_BITS-1){1'b0}}, credit_in[index]}
                                                      - {{(CREDIT_BITS-1){1'b0}}, taken[index]};
      has_credit_next[index] = |credit_next[CREDIT_BITS*index +: CREDIT_BITS];
    end
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      credit     <= {4*CREDIT_BITS{1'b0}};
      has_credit <= 4'd0;
    end else begin
      credit     <= credit_next;
      has_credit <= has_credit_next;
    end
  end

  // CANDIDATES
  // An open channel is closed only once its buffer is empty and no checked
  // beat is on its way, so the rest of a message always goes out first.
  assign close_needed = {4{link_clear & ~rx_write_valid}} & open & ~beat_available;
  assign candidate    = has_credit & (beat_available | close_needed);
  assign issue        = ~flit_edge_next & ~pending;

  // ROUND ROBIN
  // A channel is granted when no candidate lies between the channel granted
  // last and itself. The order terms depend on the pointer register alone.
  always @* begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      ahead = 1'b0;
      for (other = 0; other < 4; other = other + 1) begin
        if (candidate[other] & ((other[1:0] - pointer - 2'd1) < (channel[1:0] - pointer - 2'd1))) begin
          ahead = 1'b1;
        end
      end
      grant[channel] = issue & candidate[channel] & ~ahead;
    end
  end

  assign grant_channel = {grant[3] | grant[2], grant[3] | grant[1]};

  assign read_grant  = grant & beat_available;
  assign egress_busy = pending | (|open);

  // CHANNEL STATE
  always @(posedge clk_core) begin
    if (core_reset) begin
      open            <= 4'd0;
      pointer         <= 2'd0;
      pending         <= 1'b0;
      pending_channel <= 2'd0;
      pending_close   <= 1'b0;
    end else begin
      pending <= |grant;
      if (|grant) begin
        pointer         <= grant_channel;
        pending_channel <= grant_channel;
        pending_close   <= ~|read_grant;
      end
      if (pending) begin
        open[pending_channel] <= ~pending_close & ~read_last;
      end
    end
  end

  // OUTPUT REGISTER
  always @(posedge clk_core) begin
    if (core_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_vc    <= 2'd0;
      ring_out_last  <= 1'b0;
    end else begin
      ring_out_valid <= pending;
      if (pending) begin
        ring_out_vc   <= pending_channel;
        ring_out_last <= pending_close | read_last;
      end
    end
  end

  // An error beat carries a header of all ones and zero data.
  always @(posedge clk_core) begin
    if (pending) begin
      ring_out_hdr  <= read_header | {64{pending_close}};
      ring_out_data <= read_data & {256{~pending_close}};
    end
  end

endmodule
