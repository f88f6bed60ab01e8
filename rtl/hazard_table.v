// Writeback line address queue with snoop masks.
module hazard_table #(
  parameter HAZARD_ENTRIES = 32
) (
  input  wire        clk_core,
  input  wire        core_reset,
  input  wire        link_clear,

  // STAGING
  input  wire        stage_write,
  input  wire [1:0]  stage_channel,
  input  wire        stage_first,
  input  wire [1:0]  stage_slot,
  input  wire [39:0] stage_line,
  input  wire [1:0]  snoop_head_slot,
  input  wire        writeback_last_leave,

  // SEQUENCE AND PEER CREDIT OF THE WRITEBACK CHANNEL
  input  wire [6:0]  writeback_sequence,   // next_sequence[27:21]
  input  wire [6:0]  writeback_credit,     // credit_accepted[27:21]

  output wire        hazard_hold,
  output wire        hazard_sent,          // entries of sent writebacks remain
  output reg  [5:0]  hazard_count
);

  localparam [HAZARD_ENTRIES-1:0] FIRST_ENTRY = {{(HAZARD_ENTRIES-1){1'b0}}, 1'b1};

  reg [HAZARD_ENTRIES-1:0]    entry_valid;
  reg [HAZARD_ENTRIES-1:0]    entry_sent;
  reg [40*HAZARD_ENTRIES-1:0] entry_line;
  reg [7*HAZARD_ENTRIES-1:0]  entry_sequence;
  reg [HAZARD_ENTRIES-1:0]    allocate_pointer;   // one-hot
  reg [HAZARD_ENTRIES-1:0]    sent_pointer;       // one-hot
  reg [HAZARD_ENTRIES-1:0]    head_pointer;       // one-hot
  reg [6:0]                   credit_walk;        // writeback flits credited so far
  reg [4*HAZARD_ENTRIES-1:0]  snoop_mask;
  reg [3:0]                   snoop_match;

  wire                      allocate;
  wire                      snoop_write;
  wire [HAZARD_ENTRIES-1:0] line_match;
  wire                      head_is_sent;
  reg  [6:0]                head_sequence;
  wire                      credit_step;
  wire                      release_next;
  reg                       release_entry;
  wire [HAZARD_ENTRIES-1:0] release_vector;
  integer                   index;
  integer                   slot;
  genvar                    entry;

  assign allocate    = stage_write & (stage_channel == 2'd3) & stage_first;
  assign snoop_write = stage_write & (stage_channel == 2'd1);

  // LINE COMPARE
  // Snoops are compared when they are written into staging. An entry keeps
  // its line until it is released, and a release clears its mask bit, so
  // the stored match equals a search at the head of the snoop channel.
  generate
    for (entry = 0; entry < HAZARD_ENTRIES; entry = entry + 1) begin : g_match
      assign line_match[entry] = entry_line[40*entry +: 40] == stage_line;
    end
  endgenerate

  // HEAD ENTRY
  assign head_is_sent = |(head_pointer & entry_sent);

  always @* begin
    head_sequence = 7'd0;
    for (index = 0; index < HAZARD_ENTRIES; index = index + 1) begin
      head_sequence = head_sequence | ({7{head_pointer[index]}} & entry_sequence[7*index +: 7]);
    end
  end

  // RELEASE
  // The credit walk follows the peer's writeback credit one flit per cycle.
  // The head is released when the walk passes the flit of its last beat,
  // and every sent entry is released while the link is cleared. A release
  // is decided in one cycle and done in the next, and the walk waits for
  // it, so the next head is compared with the next flit.
  assign credit_step    = ~link_clear & ~release_entry & (credit_walk != writeback_credit);
  assign release_next   = head_is_sent & ~release_entry & (link_clear | (credit_step & (head_sequence == credit_walk)));
  assign release_vector = head_pointer & {HAZARD_ENTRIES{release_entry}};

  always @(posedge clk_core) begin
    if (core_reset) begin
      release_entry <= 1'b0;
    end else begin
      release_entry <= release_next;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset | link_clear) begin
      credit_walk <= 7'd0;
    end else if (credit_step) begin
      credit_walk <= credit_walk + 7'd1;
    end
  end

  // POINTERS AND COUNT
  always @(posedge clk_core) begin
    if (core_reset) begin
      allocate_pointer <= FIRST_ENTRY;
      sent_pointer     <= FIRST_ENTRY;
      head_pointer     <= FIRST_ENTRY;
      hazard_count     <= 6'd0;
    end else begin
      if (allocate) begin
        allocate_pointer <= {allocate_pointer[HAZARD_ENTRIES-2:0], allocate_pointer[HAZARD_ENTRIES-1]};
      end
      if (writeback_last_leave) begin
        sent_pointer <= {sent_pointer[HAZARD_ENTRIES-2:0], sent_pointer[HAZARD_ENTRIES-1]};
      end
      if (release_entry) begin
        head_pointer <= {head_pointer[HAZARD_ENTRIES-2:0], head_pointer[HAZARD_ENTRIES-1]};
      end
      if (allocate & ~release_entry) begin
        hazard_count <= hazard_count + 6'd1;
      end else if (release_entry & ~allocate) begin
        hazard_count <= hazard_count - 6'd1;
      end
    end
  end

  // ENTRY STATE
  always @(posedge clk_core) begin
    if (core_reset) begin
      entry_valid <= {HAZARD_ENTRIES{1'b0}};
      entry_sent  <= {HAZARD_ENTRIES{1'b0}};
    end else begin
      entry_valid <= (entry_valid | (allocate_pointer & {HAZARD_ENTRIES{allocate}})) & ~release_vector;
      entry_sent  <= (entry_sent | (sent_pointer & {HAZARD_ENTRIES{writeback_last_leave}})) & ~release_vector;
    end
  end

  always @(posedge clk_core) begin
    for (index = 0; index < HAZARD_ENTRIES; index = index + 1) begin
      if (allocate & allocate_pointer[index]) begin
        entry_line[40*index +: 40] <= stage_line;
      end
      if (writeback_last_leave & sent_pointer[index]) begin
        entry_sequence[7*index +: 7] <= writeback_sequence;
      end
    end
  end

  // SNOOP MASKS
  // The match flag of a slot is taken from the mask of the previous cycle,
  // so it can stay set for one cycle after the last matching release.
  always @(posedge clk_core) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (snoop_write & (stage_slot == slot[1:0])) begin
        snoop_mask[HAZARD_ENTRIES*slot +: HAZARD_ENTRIES] <= entry_valid & line_match & ~release_vector;
        snoop_match[slot] <= |(entry_valid & line_match);
      end else begin
        snoop_mask[HAZARD_ENTRIES*slot +: HAZARD_ENTRIES] <= snoop_mask[HAZARD_ENTRIES*slot +: HAZARD_ENTRIES] & ~release_vector;
        snoop_match[slot] <= |snoop_mask[HAZARD_ENTRIES*slot +: HAZARD_ENTRIES];
      end
    end
  end

  assign hazard_hold = snoop_match[snoop_head_slot];
  assign hazard_sent = |entry_sent;

endmodule
