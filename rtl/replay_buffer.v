// Per-channel replay memories with go-back-N replay on nak or timeout.
module replay_buffer (
  input  wire         clk_flit,
  input  wire         scan_mode,
  input  wire         flit_reset,
  input  wire         link_clear,

  // PACKER
  input  wire         take_new,
  input  wire [330:0] packer_flit,
  input  wire         take_replay,
  output wire         replay_busy,
  output wire         replay_valid,
  output wire [330:0] replay_flit,

  // PEER COUNTS
  input  wire         peer_update,
  input  wire         peer_refused,
  input  wire [27:0]  peer_ack,
  input  wire [3:0]   peer_nak,
  input  wire [27:0]  peer_credit,
  output wire [27:0]  ack_accepted,
  output wire [27:0]  credit_accepted,
  output reg  [27:0]  write_sequence,        // next flit to be stored, per channel
  output reg  [27:0]  ack_count_next,
  output reg  [27:0]  credit_count_next,

  input  wire [11:0]  cfg_replay_timeout,

  output reg          ev_replay,
  output reg          ev_protocol_error,
  output reg          tx_protocol_error
);

  reg [27:0] ack_count;
  reg [27:0] credit_count;
  reg [47:0] timer;
  reg [3:0]  pending;
  reg        replay_active;
  reg [1:0]  replay_channel;
  reg [6:0]  read_sequence;
  reg        read_valid;
  reg [1:0]  read_channel;

  wire [1:0]   new_channel;
  wire [3:0]   write_select;
  wire         read_issue;
  wire         read_last;
  reg  [6:0]   replay_end;
  wire         start;
  wire [1:0]   start_channel;
  wire [3:0]   start_select;
  wire         start_empty;
  wire         replay_begin;
  reg  [3:0]   unacked;
  reg  [3:0]   expired;
  reg  [3:0]   ack_advance;
  wire         counts_taken;
  wire         count_error;
  wire [255:0] read_low  [0:3];
  wire [255:0] read_high [0:3];
  reg  [330:0] read_flit;
  integer      channel;
  genvar       memory;

  // MEMORIES
  // A channel's macros are either written by a new flit or read for a
  // replay, never both in one flit cycle, because new flits wait while a
  // replay is active. The pair's clock runs only in the cycles that access
  // it, and the macros keep their own enable.
  assign new_channel  = packer_flit[322:321];
  assign write_select = {4{take_new}} & (4'b0001 << new_channel);

  generate
    for (memory = 0; memory < 4; memory = memory + 1) begin : g_channel
      wire       read_select;
      wire       access;
      wire       memory_clk;
      wire [5:0] address;

      assign read_select = read_issue & (replay_channel == memory);
      assign access      = write_select[memory] | read_select;
      assign address     = write_select[memory] ? packer_flit[329:324] : read_sequence[5:0];

      clock_gate u_clock_gate (
        .clk        (clk_flit),
        .enable     (access),
        .test_enable(scan_mode),
        .gated_clk  (memory_clk)
      );

      sram_64x256 u_low (
        .clk       (memory_clk),
        .enable    (access),
        .write     (write_select[memory]),
        .address   (address),
        .write_data(packer_flit[255:0]),
        .read_data (read_low[memory])
      );

      sram_64x256 u_high (
        .clk       (memory_clk),
        .enable    (access),
        .write     (write_select[memory]),
        .address   (address),
        .write_data({181'd0, packer_flit[330:256]}),
        .read_data (read_high[memory])
      );
    end
  endgenerate

  always @* begin
    read_flit = 331'd0;
    for (channel = 0; channel < 4; channel = channel + 1) begin
      read_flit = read_flit | ({331{read_channel == channel[1:0]}} & {read_high[channel][74:0], read_low[channel]});
    end
  end

  assign replay_flit  = read_flit;
  assign replay_valid = read_valid;
  assign replay_busy  = replay_active;

  // REPLAY READ
  // A read is issued when the previous read data is taken, so the macro
  // output holds a flit while the adapter is not ready.
  always @* begin
    replay_end = 7'd0;
    for (channel = 0; channel < 4; channel = channel + 1) begin
      replay_end = replay_end | ({7{replay_channel == channel[1:0]}} & write_sequence[7*channel +: 7]);
    end
  end

  assign read_issue = replay_active & (~read_valid | take_replay);
  assign read_last  = (read_sequence + 7'd1) == replay_end;

  // REPLAY START
  assign start         = ~replay_active & (|pending);
  assign start_channel = pending[0] ? 2'd0 : pending[1] ? 2'd1 : pending[2] ? 2'd2 : 2'd3;
  assign start_select  = {4{start}} & (4'b0001 << start_channel);
  assign start_empty   = ~unacked[start_channel];
  assign replay_begin  = start & ~start_empty;

  always @(posedge clk_flit) begin
    if (flit_reset | link_clear) begin
      replay_active <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      if (replay_begin) begin
        replay_active <= 1'b1;
      end else if (read_issue & read_last) begin
        replay_active <= 1'b0;
      end
      read_valid <= read_issue | (read_valid & ~take_replay);
    end
  end

  always @(posedge clk_flit) begin
    if (replay_begin) begin
      replay_channel <= start_channel;
      read_sequence  <= ack_count[7*start_channel +: 7];
    end else if (read_issue) begin
      read_sequence  <= read_sequence + 7'd1;
    end
    if (read_issue) begin
      read_channel <= replay_channel;
    end
  end

  // PEER COUNTS
  // The receive side has judged the counts against the window that ended
  // at the flits stored before they arrived. A refused flit's counts are
  // all ignored and flagged. The window here already holds the flit stored
  // in that cycle, so it must not judge them again.
  always @* begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      unacked[channel]     = ack_count[7*channel +: 7] != write_sequence[7*channel +: 7];
      expired[channel]     = timer[12*channel +: 12] >= cfg_replay_timeout;
      ack_advance[channel] = counts_taken & (peer_ack[7*channel +: 7] != ack_count[7*channel +: 7]);
    end
  end

  assign counts_taken = peer_update & ~peer_refused;
  assign count_error  = peer_update & peer_refused;

  always @(posedge clk_flit) begin
    if (flit_reset | link_clear) begin
      write_sequence <= 28'd0;
      ack_count      <= 28'd0;
      credit_count   <= 28'd0;
    end else begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (write_select[channel]) begin
          write_sequence[7*channel +: 7] <= write_sequence[7*channel +: 7] + 7'd1;
        end
        if (ack_advance[channel]) begin
          ack_count[7*channel +: 7] <= peer_ack[7*channel +: 7];
        end
        if (counts_taken) begin
          credit_count[7*channel +: 7] <= peer_credit[7*channel +: 7];
        end
      end
    end
  end

  // The counts as the block above takes them, for the receive side, which
  // checks the counts of a flit against them one flit cycle ahead.
  always @* begin
    ack_count_next    = ack_count;
    credit_count_next = credit_count;
    if (flit_reset | link_clear) begin
      ack_count_next    = 28'd0;
      credit_count_next = 28'd0;
    end else begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (ack_advance[channel]) begin
          ack_count_next[7*channel +: 7] = peer_ack[7*channel +: 7];
        end
        if (counts_taken) begin
          credit_count_next[7*channel +: 7] = peer_credit[7*channel +: 7];
        end
      end
    end
  end

  // NAK AND TIMEOUT
  // The timer of a channel runs while it has unacknowledged flits and is
  // restarted when its ack advances or a replay of it starts.
  always @(posedge clk_flit) begin
    if (flit_reset | link_clear) begin
      pending <= 4'd0;
      timer   <= 48'd0;
    end else begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (start_select[channel]) begin
          pending[channel] <= 1'b0;
        end else if ((peer_update & peer_nak[channel]) | expired[channel]) begin
          pending[channel] <= 1'b1;
        end
        if (ack_advance[channel] | start_select[channel]) begin
          timer[12*channel +: 12] <= 12'd0;
        end else if (unacked[channel]) begin
          timer[12*channel +: 12] <= timer[12*channel +: 12] + 12'd1;
        end
      end
    end
  end

  assign ack_accepted    = ack_count;
  assign credit_accepted = credit_count;

  // EVENTS
  always @(posedge clk_flit) begin
    if (flit_reset) begin
      ev_replay         <= 1'b0;
      ev_protocol_error <= 1'b0;
      tx_protocol_error <= 1'b0;
    end else begin
      ev_replay         <= replay_begin;
      ev_protocol_error <= count_error;
      if (link_clear) begin
        tx_protocol_error <= 1'b0;
      end else if (count_error) begin
        tx_protocol_error <= 1'b1;
      end
    end
  end

endmodule
