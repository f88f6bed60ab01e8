// Ring input register, per-channel staging FIFOs and ingress credits.
module ring_ingress #(
  parameter HAZARD_ENTRIES = 32
) (
  input  wire         clk_core,
  input  wire         core_reset,

  // RING
  input  wire         ring_in_valid,
  input  wire [1:0]   ring_in_vc,
  input  wire         ring_in_last,
  input  wire [63:0]  ring_in_hdr,
  input  wire [255:0] ring_in_data,
  output reg  [3:0]   ring_in_credit,

  // LINK STATE
  input  wire         link_clear,

  // HAZARD TABLE
  input  wire [5:0]   hazard_count,
  output wire         stage_write,          // beat written into staging
  output wire [1:0]   stage_channel,
  output wire         stage_first,
  output wire [1:0]   stage_slot,
  output wire [39:0]  stage_line,
  output wire [1:0]   snoop_head_slot,
  output wire         writeback_last_leave, // last writeback beat granted or discarded

  // ARBITER AND PACKER
  output wire [3:0]   head_valid,
  output wire         snoop_first,
  output wire         message_open,         // a message is partly sent
  input  wire [3:0]   grant,
  output wire [63:0]  grant_hdr,
  output wire [255:0] grant_data,
  output wire         grant_last
);

  localparam [6:0] ENTRY_LIMIT = HAZARD_ENTRIES;

  // ring input register
  reg         input_valid;
  reg [1:0]   input_channel;
  reg         input_last;
  reg [63:0]  input_hdr;
  reg [255:0] input_data;

  // staging
  reg [320:0] staging [0:15];               // {last, hdr, data} at {channel, slot}
  reg [11:0]  write_pointer;
  reg [11:0]  read_pointer;
  reg [3:0]   ring_open;                    // the ring has sent part of a message
  reg [3:0]   send_open;                    // part of a message has left staging

  // credits
  reg [11:0]  outstanding;
  reg [3:0]   startup_count;

  wire [3:0]   stage_select;
  wire [3:0]   pop;
  wire [3:0]   discard;
  wire [3:0]   credit;
  reg  [320:0] head_beat [0:3];
  reg  [3:0]   head_last;
  reg  [320:0] granted_beat;
  reg  [2:0]   occupancy;
  reg  [3:0]   staged;
  reg  [3:0]   slots_free;
  wire [6:0]   writeback_committed;
  wire         writeback_room;
  integer      channel;

  // RING INPUT REGISTER
  always @(posedge clk_core) begin
    if (core_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  always @(posedge clk_core) begin
    if (ring_in_valid) begin
      input_channel <= ring_in_vc;
      input_last    <= ring_in_last;
      input_hdr     <= ring_in_hdr;
      input_data    <= ring_in_data;
    end
  end

  // STAGING WRITE
  assign stage_write   = input_valid;
  assign stage_channel = input_channel;
  assign stage_first   = ~ring_open[input_channel];
  assign stage_slot    = write_pointer[3*input_channel +: 2];
  assign stage_line    = input_hdr[39:0];
  assign stage_select  = {4{input_valid}} & (4'b0001 << input_channel);

  always @(posedge clk_core) begin
    if (input_valid) begin
      staging[{input_channel, stage_slot}] <= {input_last, input_hdr, input_data};
    end
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      ring_open <= 4'd0;
    end else if (input_valid) begin
      ring_open[input_channel] <= ~input_last;
    end
  end

  // CHANNEL HEADS
  always @* begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      head_beat[channel]  = staging[{channel[1:0], read_pointer[3*channel +: 2]}];
      head_last[channel]  = head_beat[channel][320];
    end
  end

  genvar head;
  generate
    for (head = 0; head < 4; head = head + 1) begin : g_head
      assign head_valid[head] = write_pointer[3*head +: 3] != read_pointer[3*head +: 3];
    end
  endgenerate

  assign snoop_first     = ~send_open[1];
  assign snoop_head_slot = read_pointer[4:3];

  // GRANT AND DISCARD
  // While the link is cleared, the rest of a message whose first beat was
  // sent is dropped from staging, so the peer never sees half a message.
  assign discard = {4{link_clear}} & send_open & head_valid;
  assign pop     = grant | discard;

  always @* begin
    granted_beat = 321'd0;
    for (channel = 0; channel < 4; channel = channel + 1) begin
      granted_beat = granted_beat | ({321{grant[channel]}} & head_beat[channel]);
    end
  end

  assign grant_last = granted_beat[320];
  assign grant_hdr  = granted_beat[319:256];
  assign grant_data = granted_beat[255:0];

  assign writeback_last_leave = pop[3] & head_last[3];
  assign message_open         = |send_open;

  // POINTERS
  always @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= 12'd0;
      read_pointer  <= 12'd0;
      send_open     <= 4'd0;
    end else begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (stage_select[channel]) begin
          write_pointer[3*channel +: 3] <= write_pointer[3*channel +: 3] + 3'd1;
        end
        if (pop[channel]) begin
          read_pointer[3*channel +: 3] <= read_pointer[3*channel +: 3] + 3'd1;
          send_open[channel]           <= ~head_last[channel];
        end
      end
    end
  end

  // INGRESS CREDITS
  // Credits outstanding at the ring count until their beat is written into
  // staging, and a channel never has more than its four slots promised.
  // Writeback credits are also held within the free hazard entries, because
  // every writeback beat can be a first beat that takes an entry.
  assign writeback_committed = {1'b0, hazard_count} + {4'd0, outstanding[11:9]};
  assign writeback_room      = writeback_committed < ENTRY_LIMIT;

  always @* begin
    for (channel = 0; channel < 4; channel = channel + 1) begin
      occupancy           = write_pointer[3*channel +: 3] - read_pointer[3*channel +: 3];
      staged              = {1'b0, occupancy} + {1'b0, outstanding[3*channel +: 3]};
      slots_free[channel] = staged < 4'd4;
    end
  end

  assign credit = {4{startup_count == 4'd15}} & slots_free & {writeback_room, 3'b111};

  always @(posedge clk_core) begin
    if (core_reset) begin
      outstanding    <= 12'd0;
      ring_in_credit <= 4'd0;
    end else begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        outstanding[3*channel +: 3] <= outstanding[3*channel +: 3] + {2'd0, credit[channel]} - {2'd0, stage_select[channel]};
      end
      ring_in_credit <= credit;
    end
  end

  // The first credits go out 16 cycles after the reset ends, so a ring stop
  // released up to 15 cycles later still sees them.
  always @(posedge clk_core) begin
    if (core_reset) begin
      startup_count <= 4'd0;
    end else if (startup_count != 4'd15) begin
      startup_count <= startup_count + 4'd1;
    end
  end

endmodule
