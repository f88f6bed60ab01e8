// Round robin over the channel heads with link credits and the hazard hold.
module tx_arbiter (
  input  wire        clk_core,
  input  wire        core_reset,
  input  wire        link_up,
  input  wire        link_clear,

  // CHANNEL HEADS
  input  wire [3:0]  head_valid,
  input  wire        snoop_first,
  input  wire        hazard_hold,
  input  wire        packer_valid,

  // LINK CREDITS
  input  wire [27:0] next_sequence,
  input  wire [27:0] ack_accepted,
  input  wire [27:0] credit_accepted,

  // CLEARING
  input  wire        message_open,
  input  wire        hazard_sent,

  output wire [3:0]  grant,
  output reg         ev_hazard_hold,
  output reg         tx_clear_done
);

  reg  [3:0] room;
  reg  [1:0] pointer;

  reg  [3:0] room_next;
  reg  [6:0] ack_gap;
  reg  [6:0] credit_gap;
  wire       snoop_held;
  wire [3:0] eligible;
  reg        ahead;
  reg  [3:0] grant_select;
  integer    channel;
  integer    other;

  // LINK CREDITS
  // A channel has room while fewer than 64 of its flits are unacknowledged
  // and the peer's credit count is within 64 of its next sequence number.
  // The flag lags by one cycle, which is safe because a grant needs an empty
  // packer register and the next grant comes two cycles later at the earliest.
  always @* begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      ack_gap    = next_sequence[7*channel +: 7] - ack_accepted[7*channel +: 7];
      credit_gap = next_sequence[7*channel +: 7] - credit_accepted[7*channel +: 7];
      room_next[channel] = (ack_gap < 7'd64) & (credit_gap < 7'd64);
    end
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      room <= 4'd0;
    end else begin
      room <= room_next;
    end
  end

  // ELIGIBLE HEADS
  assign snoop_held = snoop_first & hazard_hold;
  assign eligible   = head_valid & room & {4{link_up & ~packer_valid}} & {2'b11, ~snoop_held, 1'b1};

  // ROUND ROBIN
  // A channel is granted when no eligible channel lies between the pointer
  // and itself. The order terms depend on the pointer register alone.
  always @* begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      ahead = 1'b0;
      for (other = 0; other < 4; other = other + 1) begin
        if (eligible[other] & ((other[1:0] - pointer) < (channel[1:0] - pointer))) begin
          ahead = 1'b1;
        end
      end
      grant_select[channel] = eligible[channel] & ~ahead;
    end
  end

  assign grant = grant_select;

  always @(posedge clk_core) begin
    if (core_reset) begin
      pointer <= 2'd0;
    end else if (|grant) begin
      pointer <= {grant[3] | grant[2], grant[3] | grant[1]} + 2'd1;
    end
  end

  // EVENTS AND CLEARING
  always @(posedge clk_core) begin
    if (core_reset) begin
      ev_hazard_hold <= 1'b0;
      tx_clear_done  <= 1'b0;
    end else begin
      ev_hazard_hold <= link_up & head_valid[1] & snoop_held;
      tx_clear_done  <= link_clear & ~message_open & ~hazard_sent & ~packer_valid;
    end
  end

endmodule
