`timescale 1ns/1ps

module viseu_ioa_tb;

  import ioa_bench_pkg::*;
  import ioa_peer_pkg::*;
  import ioa_ring_pkg::*;

  localparam bit [11:0] ADDRESS_ID                   = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL              = 12'h004;
  localparam bit [11:0] ADDRESS_STATUS               = 12'h008;
  localparam bit [11:0] ADDRESS_REPLAY_TIMEOUT       = 12'h00C;
  localparam bit [11:0] ADDRESS_IDLE_ACK_INTERVAL    = 12'h010;
  localparam bit [11:0] ADDRESS_CRC_ERROR_COUNT      = 12'h020;
  localparam bit [11:0] ADDRESS_SEQUENCE_ERROR_COUNT = 12'h024;
  localparam bit [11:0] ADDRESS_REPLAY_COUNT         = 12'h028;
  localparam bit [11:0] ADDRESS_LINK_RESET_COUNT     = 12'h02C;
  localparam bit [11:0] ADDRESS_HAZARD_HOLD_COUNT    = 12'h030;
  localparam bit [11:0] ADDRESS_PROTOCOL_ERROR_COUNT = 12'h034;

  localparam int HAZARD_ENTRIES = 40;

  // CLOCKS
  real core_period;
  real apb_period;
  logic core_clk;
  logic apb_clk;

  initial begin
    core_period = 1.25;
    apb_period = 10.0;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(0.35);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // DESIGN
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         div_align;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         ring_in_valid;
  logic [1:0]   ring_in_vc;
  logic         ring_in_last;
  logic [63:0]  ring_in_hdr;
  logic [255:0] ring_in_data;
  wire  [3:0]   ring_in_credit;
  wire          ring_out_valid;
  wire  [1:0]   ring_out_vc;
  wire          ring_out_last;
  wire  [63:0]  ring_out_hdr;
  wire  [255:0] ring_out_data;
  logic [3:0]   ring_out_credit;
  wire          flit_tx_valid;
  wire  [511:0] flit_tx_data;
  logic         flit_tx_ready;
  logic         flit_rx_valid;
  logic [511:0] flit_rx_data;
  wire          sb_tx_valid;
  wire  [31:0]  sb_tx_data;
  logic         sb_rx_valid;
  logic [31:0]  sb_rx_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  viseu_ioa dut (
    .core_clk       (core_clk),
    .apb_clk        (apb_clk),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .div_align      (div_align),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_vc     (ring_in_vc),
    .ring_in_last   (ring_in_last),
    .ring_in_hdr    (ring_in_hdr),
    .ring_in_data   (ring_in_data),
    .ring_in_credit (ring_in_credit),
    .ring_out_valid (ring_out_valid),
    .ring_out_vc    (ring_out_vc),
    .ring_out_last  (ring_out_last),
    .ring_out_hdr   (ring_out_hdr),
    .ring_out_data  (ring_out_data),
    .ring_out_credit(ring_out_credit),
    .flit_tx_valid  (flit_tx_valid),
    .flit_tx_data   (flit_tx_data),
    .flit_tx_ready  (flit_tx_ready),
    .flit_rx_valid  (flit_rx_valid),
    .flit_rx_data   (flit_rx_data),
    .sb_tx_valid    (sb_tx_valid),
    .sb_tx_data     (sb_tx_data),
    .sb_rx_valid    (sb_rx_valid),
    .sb_rx_data     (sb_rx_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // MODELS
  Scoreboard score;
  Peer peer;
  RingStop ring;
  event tick_done;
  string test_name;

  // CORE RESET AND ALIGNMENT
  int  edge_number;
  int  reset_request;
  int  reset_hold;
  bit  reset_drive;
  bit  block_reset;
  int  reset_low_edges;
  int  reset_end_edge;
  bit  judging;
  int  ring_offset;
  int  ring_release_edge;
  int  align_delay;
  int  align_request_edge;
  int  align_extra_edge;
  int  align_shift_edge;
  int  align_early;
  bit  aligned;
  int  align_edge;
  bit  junk_in_reset;
  bit  reset_on_offer;
  bit  reset_offer_valid;
  bit  damaged_after_reset;
  bit  first_credit_pending;
  int  ring_credits_after_reset [4];
  int  reset_flit_phase;
  int  reset_start_edge;

  // RESET OFFER WINDOW
  // Each core reset after the power-on one is checked edge by edge against the specified
  // port behaviour for the flit phase that it meets. Phase 1 has flit edges at reset edges 1
  // and 3, phase 2 at edges 2 and 4; reset_window_sideband is the reset edge among 1 to 4 that
  // is a sideband edge.
  int  resets_started;
  int  reset_window_first;
  int  reset_window_phase;
  int  reset_window_sideband;
  bit  reset_window_quiet;
  bit  reset_window_flit;
  bit  reset_window_sb;
  bit  reset_window_offered;
  bit  reset_window_word;
  int  reset_windows [3];
  int  reset_windows_offered [3];
  int  reset_windows_word [5];

  // FIRST SIDEBAND WORDS AFTER A CORE RESET
  // Armed before a core reset: early_word is driven from the div_align edge, so that the block
  // samples it at edge 4 at the latest, and first_word is injected for edge 8.
  bit  first_words_armed;
  bit [31:0] early_word;
  bit [31:0] first_word;
  int  early_word_edge;
  int  inject_sampled_edge;

  // ADAPTER THROUGH A PHASE-MOVING PULSE
  // With align_follow set, the adapter moves its own dividers at the pulse by the same rule as
  // the block and keeps sending and taking flits at its new edges from edge 2 on, with no
  // period shorter than two core cycles. follow_pulse is the pulse edge while its window of
  // edges 1 to 7 lasts.
  bit  align_follow;
  int  follow_pulse;
  int  follow_flit_old;
  int  follow_sb_old;
  bit  follow_flit_moved;
  bit  follow_sb_moved;
  int  adapter_drive_tick;
  int  follow_taken;
  int  follow_driven;

  // PEER FLIT FOR ONE EDGE
  // In place of the peer's own flit, the block samples at forced_edge a flit with the peer's
  // counts, one ack or credit count replaced, and optionally a beat of forced_message.
  int  forced_edge;
  int  forced_channel;
  bit  forced_credit;
  int  forced_ahead;
  Message forced_message;
  int  forced_sequence;
  int  forced_sampled;

  // PEER FLITS AROUND THE BLOCK'S OWN RESTART
  // The edge and header of every sequenced peer flit that the block samples while the log is
  // armed, the edge of the peer's flit with a count out of window, and flit_tx_valid after
  // each flit edge.
  bit  drop_log_armed;
  int  drop_log_edges [$];
  bit [63:0] drop_log_headers [$];
  int  bad_count_edge;
  int  port_log_edges [$];
  bit  port_log_valid [$];

  // BLOCK LINK STATE AS SEEN AT THE PORTS
  // block_up is the state that the flit port follows. The block acts on a sideband word at
  // the sideband edge after the one that samples it, and checks a flit sampled at edge e
  // against the state it takes at the first sideband edge after e.
  bit  block_up;
  bit  block_sent_ack;
  bit  block_got_ack;
  bit  block_in_down;
  int  block_down_edge;
  int  block_up_sampled;
  int  block_epochs;
  bit  flits_forbidden;
  bit [31:0] block_input_words [$];
  int  block_input_edges [$];
  int  answer_due_edge;
  bit [31:0] answer_due;

  // FLIT OFFERS AT THE ADAPTER
  // One entry per flit edge: flit_tx_valid, flit_tx_ready and the flit as that edge samples
  // them, and whether the peer accepted the flit.
  int  offer_log_edge [$];
  bit  offer_log_valid [$];
  bit  offer_log_ready [$];
  bit  offer_log_accepted [$];
  bit [511:0] offer_log_flit [$];
  bit  down_ready_forced;
  bit  down_ready_value;
  int  down_offer_edge;
  bit  down_offer_valid;
  bit  down_offer_ready;
  bit  down_offer_accepted;
  bit [511:0] down_offer_flit;
  bit [63:0] retired_header;
  int  retired_epoch;
  bit [63:0] watch_header;
  int  watch_edge;
  bit  pulse_offer_valid;

  // PORT TRACE
  bit [31:0] trace_digest;
  int  trace_changes;
  int  trace_cycles;
  bit  trace_valid_last;

  // OUTPUT CHANGE MONITOR
  bit [512:0] flit_last;
  bit [32:0]  sb_last;
  int  flit_change_edge;
  int  sb_change_edge;
  int  wire_seen_edge;
  bit  monitor_primed;

  // LINK ERROR INJECTION
  int  peer_drop_percent;
  int  peer_corrupt_percent;
  int  block_drop_percent;
  int  block_corrupt_percent;
  int  peer_corrupt_next;
  int  peer_drop_ack_only;
  int  block_drop_ack_only;
  int  peer_drop_sequenced [4];
  int  peer_drop_skip [4];
  int  block_drop_sequenced [4];
  int  block_drop_skip [4];
  int  ready_low_percent;
  bit  ready_forced_low;
  bit  sideband_inject;
  bit  inject_when_down;
  bit [31:0] sideband_inject_word;

  // WHAT THE BLOCK RECEIVED
  bit [511:0] mirror_flits [$];
  int  mirror_due [$];
  int  mirror_expected [4];
  int  mirror_gaps;
  int  bad_crc_delivered;
  int  naks_delivered;
  int  naks_taken [4];                      // block flits taken by the adapter with nak[c] set

  // LOGS
  int  wire_log_edge [$];
  int  wire_log_channel [$];
  int  wire_log_seq [$];
  int  new_flit_channels [$];
  int  egress_channels [$];
  int  block_ack_only_seen;
  int  block_ack_only_edges [$];
  bit [31:0] block_words [$];
  int  block_word_edges [$];
  int  peer_word_edges [16];
  bit  peer_words_held;
  bit  first_flit_armed;
  int  first_flit_edge;

  // TRAFFIC
  bit  generate_tx [4];
  bit  generate_rx [4];
  int  line_pool;
  int  line_base;

  // BENCH ADAPTER WITH LATENCY (test link_rules)
  // Sideband words take sb_latency core cycles each way besides the port sampling, the peer
  // keeps its sideband clock through the block's resets, and a word that reaches a side
  // while its core reset is asserted is lost. Flits of a link that is ending can be held and
  // delivered as late as the adapter ordering rule allows, just ahead of the sideband word
  // sent after them.
  bit  adapter_model;
  int  sb_latency;
  bit [31:0] up_words [$];
  int  up_due [$];
  bit [31:0] down_words [$];
  int  down_due [$];
  bit  hold_up;
  bit [511:0] held_up [$];
  int  held_up_take [$];
  int  held_up_assigned;
  int  up_ahead [$];
  int  down_driven_edge;
  int  held_up_delivered;
  int  held_up_edge;
  bit  hold_down;
  bit [511:0] held_down [$];
  int  release_due;
  int  release_offset;
  int  held_down_delivered;
  int  held_down_edge;
  int  held_for_edge;
  int  held_word_edge;
  bit [31:0] held_word;
  bit [511:0] inject_flits [$];
  int  inject_edge;
  int  injected_edges [$];
  bit [511:0] timed_flits [$];
  int  timed_edges [$];
  bit  inject_on_ack;
  bit [511:0] ack_flit;
  int  block_up_edge;
  int  peer_reset_first;
  int  peer_reset_last;
  int  block_words_lost;
  int  block_word_lost_edge;
  bit [31:0] block_word_lost;
  int  peer_words_lost;
  int  peer_word_lost_edge;
  bit [31:0] peer_word_lost;
  int  peer_flits_lost;
  int  request_taken_edge;
  int  measured_round_trip;
  int  last_up_taken_edge;
  bit [31:0] last_up_taken;
  int  last_down_sent_edge;
  bit [31:0] last_down_sent;
  int  acks_sampled;
  int  ack_sampled_edge;
  bit  ack_acted_up;
  bit  ack_acted_sent;
  int  ack_acted_words;

  // RESET FROM THE START
  initial begin
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    div_align = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    ring_in_valid = 1'b0;
    ring_in_vc = 2'd0;
    ring_in_last = 1'b0;
    ring_in_hdr = '0;
    ring_in_data = '0;
    ring_out_credit = 4'h0;
    flit_tx_ready = 1'b1;
    flit_rx_valid = 1'b0;
    flit_rx_data = '0;
    sb_rx_valid = 1'b0;
    sb_rx_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    edge_number = 0;
    reset_request = 0;
    reset_hold = 0;
    reset_drive = 1'b0;
    block_reset = 0;
    reset_low_edges = 0;
    reset_end_edge = -1000;
    judging = 0;
    ring_offset = 0;
    ring_release_edge = -1;
    align_delay = 0;
    align_request_edge = -1;
    align_extra_edge = -1;
    align_shift_edge = -1;
    align_early = 0;
    aligned = 0;
    align_edge = 0;
    junk_in_reset = 0;
    reset_on_offer = 0;
    reset_offer_valid = 0;
    damaged_after_reset = 0;
    first_credit_pending = 0;
    reset_flit_phase = 0;
    reset_start_edge = -1;
    resets_started = 0;
    reset_window_first = -1;
    reset_window_phase = 0;
    reset_window_sideband = 0;
    reset_window_quiet = 0;
    reset_window_flit = 0;
    reset_window_sb = 0;
    reset_window_offered = 0;
    reset_window_word = 0;
    for (int i = 0; i < 3; i++) begin
      reset_windows[i] = 0;
      reset_windows_offered[i] = 0;
    end
    for (int i = 0; i < 5; i++)
      reset_windows_word[i] = 0;
    forced_edge = -1;
    forced_channel = 0;
    forced_credit = 0;
    forced_ahead = 0;
    forced_message = null;
    forced_sequence = 0;
    forced_sampled = -1;
    drop_log_armed = 0;
    bad_count_edge = -1;
    first_words_armed = 0;
    early_word = '0;
    first_word = '0;
    early_word_edge = -1;
    inject_sampled_edge = -1;
    align_follow = 0;
    follow_pulse = -1;
    follow_flit_old = 0;
    follow_sb_old = 0;
    follow_flit_moved = 0;
    follow_sb_moved = 0;
    adapter_drive_tick = -100;
    follow_taken = 0;
    follow_driven = 0;
    block_up = 0;
    block_sent_ack = 0;
    block_got_ack = 0;
    block_in_down = 0;
    block_down_edge = 0;
    block_up_sampled = -1;
    answer_due_edge = -1;
    answer_due = '0;
    block_epochs = 0;
    flits_forbidden = 0;
    down_ready_forced = 0;
    down_ready_value = 0;
    down_offer_edge = -1;
    down_offer_valid = 0;
    down_offer_ready = 0;
    down_offer_accepted = 0;
    down_offer_flit = '0;
    watch_header = '0;
    watch_edge = -1;
    pulse_offer_valid = 0;
    retired_header = '0;
    retired_epoch = -1;
    trace_digest = 32'h811C_9DC5;
    trace_changes = 0;
    trace_cycles = 0;
    trace_valid_last = 0;
    flit_last = '0;
    sb_last = '0;
    flit_change_edge = -100;
    sb_change_edge = -100;
    wire_seen_edge = -100;
    monitor_primed = 0;
    peer_drop_percent = 0;
    peer_corrupt_percent = 0;
    block_drop_percent = 0;
    block_corrupt_percent = 0;
    peer_corrupt_next = 0;
    peer_drop_ack_only = 0;
    block_drop_ack_only = 0;
    ready_low_percent = 0;
    ready_forced_low = 0;
    sideband_inject = 0;
    inject_when_down = 0;
    sideband_inject_word = '0;
    mirror_gaps = 0;
    bad_crc_delivered = 0;
    naks_delivered = 0;
    block_ack_only_seen = 0;
    peer_words_held = 0;
    first_flit_armed = 0;
    first_flit_edge = -1;
    for (int t = 0; t < 16; t++)
      peer_word_edges[t] = -1;
    line_pool = 0;
    line_base = 0;
    for (int c = 0; c < 4; c++) begin
      ring_credits_after_reset[c] = 0;
      peer_drop_sequenced[c] = 0;
      peer_drop_skip[c] = 0;
      block_drop_sequenced[c] = 0;
      block_drop_skip[c] = 0;
      mirror_expected[c] = 0;
      naks_taken[c] = 0;
      generate_tx[c] = 0;
      generate_rx[c] = 0;
    end
  end

  // CORE CYCLE
  // Outputs are sampled and inputs driven at the falling edge of core_clk. Values sampled
  // in the cycle after edge n are what the next rising edge n+1 transfers.
  always @(negedge core_clk) begin
    if ($realtime > 0.0) begin
      tick();
      -> tick_done;
    end
  end

  function automatic void tick();
    int n;
    bit sampled_reset_low;
    edge_number++;
    n = edge_number;
    edge_now = n;
    sampled_reset_low = !reset_drive;

    // reset bookkeeping for the edge just passed
    if (sampled_reset_low) begin
      if (!block_reset)
        reset_low_edges = 0;
      block_reset = 1;
      reset_low_edges++;
      if (reset_low_edges >= 16)
        judging = 1;
    end else if (block_reset) begin
      block_reset = 0;
      reset_end_edge = n;
      first_credit_pending = 1;
      note($sformatf("core reset ends at edge %0d", n));
    end
    if (n == align_request_edge) begin
      aligned = 1;
      align_edge = n;
      note($sformatf("div_align sampled at edge %0d, %0d edges after the reset", n, n - reset_end_edge));
    end
    if (n == align_shift_edge) begin
      note($sformatf("div_align sampled at edge %0d, %0d edges after the last one", n, n - align_edge));
      if (align_follow) begin
        follow_pulse = n;
        follow_flit_old = (align_edge - n) & 1;
        follow_sb_old = (align_edge - n) & 3;
        follow_flit_moved = 0;
        follow_sb_moved = 0;
      end
      align_edge = n;
      align_shift_edge = -1;
    end
    if (follow_pulse >= 0 && n - follow_pulse >= 8)
      follow_pulse = -1;

    check_reset_window(n);
    if (judging) begin
      check_unknown();
      check_reset_outputs(n);
      monitor_changes(n);
      egress_beat(n);
    end
    if (drop_log_armed && aligned && !block_reset && (n - align_edge) % 2 == 0) begin
      port_log_edges.push_back(n);
      port_log_valid.push_back(flit_tx_valid === 1'b1);
    end

    drive_ring(n);

    block_act_on_words(n);
    if (judging && aligned && !block_reset && n - align_edge >= 4 && (n - align_edge) % 4 == 0)
      word_launched(n);
    check_answer(n);
    mirror_check(n);
    peer.act_on_words(n);
    if (aligned && !block_reset && n + 1 - align_edge >= 8 && (n + 1 - align_edge) % 4 == 0)
      take_word(n);
    if (aligned && !block_reset && (n + 1 - align_edge) % 2 == 0
        && (n + 1 - align_edge >= 8 || (follow_pulse >= 0 && n + 1 - align_edge >= 2)))
      take_flit(n);
    if (aligned && !block_reset && (n - align_edge) % 2 == 0
        && (n - align_edge >= 6 || (follow_pulse >= 0 && n - adapter_drive_tick >= 2))) begin
      drive_flit(n);
      adapter_drive_tick = n;
    end else if (!aligned || block_reset)
      flit_rx_valid = 1'b0;
    if (aligned && !block_reset && n - align_edge >= 4 && (n - align_edge) % 4 == 0)
      drive_word(n);
    else if (!aligned || block_reset)
      sb_rx_valid = 1'b0;
    else if (first_words_armed && n == align_edge)
      drive_early_word(n);

    drive_reset(n);
    if (adapter_model)
      adapter_tick(n);
    generate_traffic();
    if (judging)
      trace_fold(n + 1);

    if (error_count > 40)
      finish_bench();
  endfunction

  // PORT TRACE
  // FNV-1a over the edge number and the flit_tx_valid and flit_tx_ready values that the edge
  // samples, so that another build of the block can be compared run by run.
  function automatic void trace_fold(int e);
    bit valid;
    valid = flit_tx_valid === 1'b1;
    if (trace_cycles > 0 && valid != trace_valid_last)
      trace_changes++;
    trace_valid_last = valid;
    trace_cycles++;
    trace_digest = (trace_digest ^ {e[29:0], valid, flit_tx_ready === 1'b1}) * 32'h0100_0193;
  endfunction

  // RESET AND DIV_ALIGN DRIVE
  function automatic void request_reset(int length, int offset, int delay);
    if (delay > 0 && delay < 4)
      fail($sformatf("bench: div_align planned %0d core cycles after core_rst_n rises, under four", delay));
    reset_request = length;
    ring_offset = offset;
    align_delay = delay;
  endfunction

  // Whether edge n + 1 suits the flit phase and the first edge asked of a coming reset.
  function automatic bit reset_edge_wanted(int n);
    if (reset_start_edge >= 0)
      return n + 1 == reset_start_edge;
    if (reset_flit_phase == 0 || !aligned)
      return 1;
    return ((n + 1 - align_edge) % 2 == 0) == (reset_flit_phase == 1);
  endfunction

  function automatic void drive_reset(int n);
    if (reset_request > 0 && (!reset_on_offer || flit_tx_valid === 1'b1) && reset_edge_wanted(n)) begin
      int planned_end;
      reset_offer_valid = flit_tx_valid === 1'b1;
      reset_on_offer = 0;
      reset_flit_phase = 0;
      reset_start_edge = -1;
      open_reset_window(n);
      reset_hold = reset_request;
      reset_request = 0;
      planned_end = n + 1 + reset_hold;
      ring_release_edge = planned_end + ring_offset;
      align_request_edge = align_delay > 0 ? planned_end + align_delay : -1;
      if (align_early > 0) begin
        align_extra_edge = planned_end - align_early;
        note($sformatf("div_align also sampled at edge %0d, while core_rst_n is low", align_extra_edge));
        align_early = 0;
      end
      note($sformatf("core reset from edge %0d for %0d edges, ring stop offset %0d, div_align %0d edges after",
                     n + 1, reset_hold, ring_offset, align_delay));
      score.block_core_reset();
      peer.block_core_reset();
      ring.enter_reset();
      aligned = 0;
      block_went_down(n + 1);
      block_in_down = 0;
      block_input_words.delete();
      block_input_edges.delete();
      answer_due_edge = -1;
    end
    if (reset_hold > 0) begin
      reset_drive = 1'b0;
      reset_hold--;
    end else begin
      reset_drive = 1'b1;
    end
    core_rst_n = reset_drive;

    // A good flit and an acknowledgement that the block must ignore while it is in reset
    if (junk_in_reset && !reset_drive && reset_low_edges >= 4) begin
      bit [511:0] junk;
      bit [31:0] address;
      junk = counts_flit('0, '0, '0);
      junk[255:0] = random_data();
      address = next_random();
      junk[319:256] = {24'h000000, 8'h00, address};
      junk[320] = 1'b1;
      junk[323] = 1'b1;
      flit_rx_valid = 1'b1;
      flit_rx_data = seal(junk);
      sb_rx_valid = 1'b1;
      sb_rx_data = sideband_word(LINK_REQ_ACK, 8'd64);
    end else if (junk_in_reset && !aligned) begin
      flit_rx_valid = 1'b0;
      sb_rx_valid = 1'b0;
    end
    // A flit with a bad CRC in the first flit cycle after the reset, whatever the phase
    if (damaged_after_reset && !block_reset && !aligned && n - reset_end_edge < 2) begin
      bit [511:0] damaged;
      damaged = counts_flit('0, '0, '0);
      damaged[319:256] = 64'h0000_0000_DEAD_0040;
      damaged[320] = 1'b1;
      damaged[323] = 1'b1;
      damaged = seal(damaged);
      damaged[496] = !damaged[496];
      flit_rx_valid = 1'b1;
      flit_rx_data = damaged;
    end
    if (n + 1 == ring_release_edge) begin
      ring.leave_reset(n + 1);
      for (int c = 0; c < 4; c++)
        ring_credits_after_reset[c] = 0;
    end
    div_align = (n + 1 == align_request_edge) || (n + 1 == align_extra_edge) || (n + 1 == align_shift_edge);
    if (div_align)
      pulse_offer_valid = flit_tx_valid === 1'b1;
  endfunction

  // RESET OFFER WINDOW
  // Called at the tick of the edge before reset edge 1, where the ports show what they held
  // when the reset arrived. The power-on reset starts from an unknown state on a netlist, and
  // the divided phase is not known within 8 edges of a div_align pulse.
  function automatic void open_reset_window(int n);
    int position;
    resets_started++;
    reset_window_first = -1;
    if (resets_started == 1)
      return;
    reset_window_flit = flit_tx_valid === 1'b1;
    reset_window_sb = sb_tx_valid === 1'b1;
    reset_window_offered = 0;
    reset_window_word = 0;
    if (!aligned) begin
      reset_window_first = n + 1;
      reset_window_quiet = 1;
      reset_window_phase = 0;
      reset_window_sideband = 0;
      return;
    end
    if (n + 1 - align_edge < 8) begin
      note("core reset within 8 edges of div_align: the flit phase is not known, its offer window is not checked");
      return;
    end
    position = (n + 1 - align_edge) % 4;
    reset_window_first = n + 1;
    reset_window_quiet = 0;
    reset_window_phase = position % 2 == 0 ? 1 : 2;
    reset_window_sideband = position == 0 ? 1 : 5 - position;
  endfunction

  // The value of flit_tx_valid and sb_tx_valid after reset edge k, against the table of the
  // specification (Reset). Up to its fall a port changes only at its own edges among edges 1
  // and 2. flit_tx_valid is low from edge 3 with flit edges at 1 and 3, from edge 4 with flit
  // edges at 2 and 4. sb_tx_valid falls at the first sideband edge from edge 3 on, which is
  // edge 3 where that is a sideband edge and edge 4 otherwise, because the divided clocks run
  // at the core rate from edge 4.
  function automatic void check_reset_window(int n);
    int k;
    bit flit_now;
    bit sb_now;
    bit flit_free;
    bit sb_free;
    int fall;
    int sb_fall;
    if (reset_window_first < 0 || n < reset_window_first)
      return;
    if (!block_reset) begin
      reset_window_first = -1;
      return;
    end
    k = n - reset_window_first + 1;
    flit_now = flit_tx_valid === 1'b1;
    sb_now = sb_tx_valid === 1'b1;
    if ($isunknown({flit_tx_valid, sb_tx_valid})) begin
      fail($sformatf("reset edge %0d: flit_tx_valid %b sb_tx_valid %b", k, flit_tx_valid, sb_tx_valid));
      return;
    end
    if (reset_window_quiet) begin
      if (flit_now || sb_now)
        fail($sformatf("reset edge %0d with the divided domains already in reset: flit_tx_valid %0d sb_tx_valid %0d",
                       k, flit_now, sb_now));
      return;
    end

    fall = reset_window_phase == 1 ? 3 : 4;
    sb_fall = reset_window_sideband == 3 ? 3 : 4;
    flit_free = reset_window_phase == 1 ? k == 1 : k == 2;
    sb_free = k == reset_window_sideband;
    if (k >= fall && flit_now)
      fail($sformatf("flit_tx_valid high after reset edge %0d, flit edges at %0d and %0d", k, reset_window_phase, reset_window_phase + 2));
    else if (k < fall && !flit_free && flit_now != reset_window_flit)
      fail($sformatf("flit_tx_valid changed to %0d after reset edge %0d, which is no flit edge (flit edges at %0d and %0d)",
                     flit_now, k, reset_window_phase, reset_window_phase + 2));
    if (k >= sb_fall && sb_now)
      fail($sformatf("sb_tx_valid high after reset edge %0d, sideband edge at %0d", k, reset_window_sideband));
    else if (k < sb_fall && !sb_free && sb_now != reset_window_sb)
      fail($sformatf("sb_tx_valid changed to %0d after reset edge %0d, which is no sideband edge (sideband edge at %0d)",
                     sb_now, k, reset_window_sideband));
    if (k == fall - 1)
      reset_window_offered = flit_now;
    if (k == sb_fall - 1)
      reset_window_word = sb_now;
    reset_window_flit = flit_now;
    reset_window_sb = sb_now;

    if (k == 4) begin
      reset_windows[reset_window_phase]++;
      if (reset_window_offered)
        reset_windows_offered[reset_window_phase]++;
      if (reset_window_word)
        reset_windows_word[reset_window_sideband]++;
    end
  endfunction

  // CHECKS ON OUTPUTS
  function automatic void check_unknown();
    if ($isunknown({ring_in_credit, ring_out_valid, ring_out_vc, ring_out_last, flit_tx_valid, sb_tx_valid}))
      fail($sformatf("unknown control output: ring_in_credit %b ring_out_valid %b vc %b last %b flit_tx_valid %b sb_tx_valid %b",
                     ring_in_credit, ring_out_valid, ring_out_vc, ring_out_last, flit_tx_valid, sb_tx_valid));
    if (ring_out_valid === 1'b1 && $isunknown({ring_out_hdr, ring_out_data}))
      fail("ring_out beat with unknown bits");
    if (flit_tx_valid === 1'b1 && $isunknown(flit_tx_data))
      fail("flit_tx_data has unknown bits while valid");
    if (sb_tx_valid === 1'b1 && $isunknown(sb_tx_data))
      fail("sb_tx_data has unknown bits while valid");
  endfunction

  function automatic void check_reset_outputs(int n);
    if (block_reset && reset_low_edges >= 16) begin
      if (ring_in_credit !== 4'h0)
        fail("ring_in_credit pulses while core_rst_n is low");
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid while core_rst_n is low");
      if (flit_tx_valid !== 1'b0)
        fail("flit_tx_valid while core_rst_n is low");
      if (sb_tx_valid !== 1'b0)
        fail("sb_tx_valid while core_rst_n is low");
    end
    if (!block_reset && ring_in_credit !== 4'h0 && n + 1 < reset_end_edge + 16)
      fail($sformatf("ingress credit sampled at edge %0d, %0d edges after the reset ended, before the 16 specified",
                     n + 1, n + 1 - reset_end_edge));
    if (!block_reset && first_credit_pending && ring_in_credit !== 4'h0) begin
      first_credit_pending = 0;
      if (n + 1 - reset_end_edge != 18)
        fail($sformatf("first ingress credits sampled %0d edges after the reset ended, 18 in this design",
                       n + 1 - reset_end_edge));
    end
  endfunction

  // Flit outputs may change only after even edges and sideband outputs after multiples of four,
  // counted from the div_align edge, and a divided period is never shortened.
  function automatic void monitor_changes(int n);
    bit [512:0] flit_now;
    bit [32:0] sb_now;
    bit quiet_domain;
    flit_now = {flit_tx_valid, flit_tx_data};
    sb_now = {sb_tx_valid, sb_tx_data};
    if (!monitor_primed) begin
      monitor_primed = 1;
      flit_last = flit_now;
      sb_last = sb_now;
      return;
    end
    quiet_domain = (block_reset && reset_low_edges > 8) || (!block_reset && !aligned);
    if (flit_now != flit_last) begin
      if (quiet_domain)
        fail("flit outputs changed while the flit domain is held in reset");
      else if (!block_reset) begin
        if (aligned && n - align_edge >= 8 && (n - align_edge) % 2 != 0)
          fail($sformatf("flit outputs changed after edge %0d counted from div_align, which is odd", n - align_edge));
        if (n - flit_change_edge < 2)
          fail($sformatf("flit outputs changed %0d core cycle after the previous change", n - flit_change_edge));
      end
      flit_change_edge = block_reset ? -100 : n;
      if (follow_pulse >= 0 && !block_reset)
        window_flit_change(n);
      if ((align_follow || follow_pulse >= 0) && !block_reset && flit_tx_valid === 1'b1)
        wire_seen(flit_tx_data);
    end
    if (sb_now != sb_last) begin
      if (quiet_domain)
        fail("sideband outputs changed while the sideband domain is held in reset");
      else if (!block_reset) begin
        if (aligned && n - align_edge >= 8 && (n - align_edge) % 4 != 0)
          fail($sformatf("sideband outputs changed after edge %0d counted from div_align, not a multiple of four", n - align_edge));
        if (n - sb_change_edge < 4)
          fail($sformatf("sideband outputs changed %0d core cycles after the previous change", n - sb_change_edge));
      end
      sb_change_edge = block_reset ? -100 : n;
      if (follow_pulse >= 0 && !block_reset)
        window_sb_change(n);
    end
    flit_last = flit_now;
    sb_last = sb_now;
  endfunction

  // In the window after a pulse that moves the phase, a divided clock keeps its old edges until
  // its one long period and has its new edges after it (interface note, Divided clocks at the
  // boundary), so an output may change only at edges of either phase, and at no edge of the old
  // phase once it has changed at one of the new phase. The adapter misses or repeats flits
  // around the pulse, so there every flit that the block puts on the port is noted as it
  // appears rather than as the adapter samples it.
  function automatic void window_flit_change(int n);
    int position;
    position = (n - follow_pulse) & 1;
    if (position != 0 && position != follow_flit_old)
      fail($sformatf("flit outputs changed after edge %0d of a pulse that moved the phase, on neither the old nor the new phase",
                     n - follow_pulse));
    else if (position == 0 && follow_flit_old != 0)
      follow_flit_moved = 1;
    else if (position != 0 && follow_flit_moved)
      fail($sformatf("flit outputs changed after edge %0d of a pulse on the old phase, after a change on the new phase",
                     n - follow_pulse));
  endfunction

  function automatic void window_sb_change(int n);
    int position;
    position = (n - follow_pulse) & 3;
    if (position != 0 && position != follow_sb_old)
      fail($sformatf("sideband outputs changed after edge %0d of a pulse that moved the phase, on neither the old nor the new phase",
                     n - follow_pulse));
    else if (position == 0 && follow_sb_old != 0)
      follow_sb_moved = 1;
    else if (position != 0 && follow_sb_moved)
      fail($sformatf("sideband outputs changed after edge %0d of a pulse on the old phase, after a change on the new phase",
                     n - follow_pulse));
  endfunction

  // RING STOP
  function automatic void egress_beat(int n);
    if (ring_out_valid !== 1'b1 || block_reset)
      return;
    ring.take_beat(int'(ring_out_vc), ring_out_hdr, ring_out_data, ring_out_last, n + 1);
    egress_channels.push_back(int'(ring_out_vc));
    if (egress_channels.size() > 64)
      void'(egress_channels.pop_front());
  endfunction

  function automatic void drive_ring(int n);
    bit valid;
    bit [1:0] vc;
    bit last;
    bit [63:0] header;
    bit [255:0] data;
    bit [3:0] credit;
    ring.drive(n + 1, valid, vc, last, header, data, credit);
    if (!valid) begin
      vc = 2'(next_random());
      last = next_random() % 2;
      header[63:32] = next_random();
      header[31:0] = next_random();
      data = random_data();
    end
    if (junk_in_reset && reset_hold > 0) begin
      valid = 1;
      vc = 2'(pick(0, 3));
      last = 1;
      header = {24'h000000, 40'(next_random())};
      data = random_data();
      credit = 4'hF;
    end
    ring_in_valid = valid;
    ring_in_vc = vc;
    ring_in_last = last;
    ring_in_hdr = header;
    ring_in_data = data;
    ring_out_credit = credit;
    if (judging && !block_reset && ring_in_credit !== 4'h0) begin
      ring.take_credits(ring_in_credit, n + 1);
      if (!ring.in_reset)
        for (int c = 0; c < 4; c++)
          ring_credits_after_reset[c] += ring_in_credit[c];
    end
  endfunction

  // BLOCK LINK STATE
  function automatic void block_went_down(int at_edge);
    int i;
    if (block_up)
      note($sformatf("block leaves the link at edge %0d", at_edge));
    block_up = 0;
    block_sent_ack = 0;
    block_got_ack = 0;
    block_in_down = 0;
    block_down_edge = at_edge;
    down_offer_edge = -1;
    i = find_offer(at_edge);
    if (i >= 0)
      keep_down_offer(i);
  endfunction

  // The offer at the edge at which the link left up. Its beat, taken or not, has left staging
  // and must not be offered on a later link.
  function automatic void keep_down_offer(int i);
    down_offer_edge = offer_log_edge[i];
    down_offer_valid = offer_log_valid[i];
    down_offer_ready = offer_log_ready[i];
    down_offer_accepted = offer_log_accepted[i];
    down_offer_flit = offer_log_flit[i];
    if (down_offer_valid && down_offer_flit[320]) begin
      retired_header = down_offer_flit[319:256];
      retired_epoch = block_epochs;
    end
  endfunction

  function automatic void block_check_up(int at_edge);
    if (!block_up && block_sent_ack && block_got_ack) begin
      block_up = 1;
      block_in_down = 0;
      block_up_edge = at_edge;
      // The word that completes the exchange was sampled one sideband cycle earlier.
      block_up_sampled = at_edge - 4;
      block_epochs++;
      note($sformatf("block link up at edge %0d", at_edge));
      for (int c = 0; c < 4; c++) begin
        mirror_expected[c] = 0;
        if (score.rx_mid[c] && score.rx[c].size() > 0 && score.rx[c][0].cut)
          fail($sformatf("ring_out channel %0d left %s open when the link came up again", c, score.rx[c][0].name()));
      end
      score.block_epoch_start();
      score.rx_forget_lost();
    end
  endfunction

  function automatic void block_word_sent(bit [31:0] word, int at_edge);
    block_words.push_back(word);
    block_word_edges.push_back(at_edge);
    if (!block_up && word[31:28] == LINK_ACK && !block_got_ack)
      fail("block sent LINK_ACK before it had received an acknowledgement");
    if (!block_up && word[31:28] == LINK_REQ_ACK && block_got_ack)
      fail("block sent LINK_REQ_ACK after it had received an acknowledgement");
    case (word[31:28])
      LINK_REQ, LINK_ERROR: begin
        if (block_up)
          block_went_down(at_edge);
        block_sent_ack = 0;
        block_got_ack = 0;
      end
      LINK_ACK, LINK_REQ_ACK: if (!block_up) block_sent_ack = 1;
      default: ;
    endcase
    // LINK_REQ and LINK_REQ_ACK leave only in down
    if (word[31:28] == LINK_REQ || word[31:28] == LINK_REQ_ACK)
      block_in_down = 1;
    block_check_up(at_edge);
  endfunction

  // A word sampled at edge e, which the block acts on at edge e + 4.
  function automatic void block_word_sampled(bit [31:0] word, int at_edge);
    block_input_words.push_back(word);
    block_input_edges.push_back(at_edge);
  endfunction

  function automatic bit takes_link_down(bit [31:0] word);
    if (word[31:28] >= LINK_REQ && word[31:28] <= LINK_REQ_ACK && word[7:0] != 8'd64)
      return 1;
    return word[31:28] == LINK_REQ || word[31:28] == LINK_REQ_ACK;
  endfunction

  // Whether a word already sampled takes the link down at edge e.
  function automatic bit block_leaving_at(int e);
    if (!block_up)
      return 0;
    foreach (block_input_edges[i])
      if (block_input_edges[i] + 4 == e && takes_link_down(block_input_words[i]))
        return 1;
    return 0;
  endfunction

  function automatic void block_act_on_words(int n);
    while (block_input_edges.size() > 0 && block_input_edges[0] + 4 <= n) begin
      bit [31:0] word;
      int sampled;
      word = block_input_words.pop_front();
      sampled = block_input_edges.pop_front();
      if (adapter_model && word[31:28] == LINK_ACK) begin
        ack_acted_up = block_up;
        ack_acted_sent = block_sent_ack;
        ack_acted_words = block_words.size();
      end
      expect_answer(word, sampled + 4);
      block_word_received(word, sampled + 4);
    end
  endfunction

  // In down, a request is answered at the edge at which the block acts on it.
  function automatic void expect_answer(bit [31:0] word, int at_edge);
    if (!block_in_down || block_up || word[31:28] < LINK_REQ || word[31:28] > LINK_REQ_ACK)
      return;
    answer_due_edge = at_edge;
    if (word[7:0] != 8'd64)
      answer_due = sideband_word(LINK_ERROR, 8'd2);
    else if (word[31:28] == LINK_REQ_ACK)
      answer_due = sideband_word(LINK_ACK, 8'd64);
    else if (word[31:28] == LINK_REQ)
      answer_due = sideband_word(LINK_REQ_ACK, 8'd64);
    else
      answer_due_edge = -1;
  endfunction

  function automatic void check_answer(int n);
    if (answer_due_edge != n)
      return;
    answer_due_edge = -1;
    if (block_reset || !aligned)
      return;
    if (sb_tx_valid !== 1'b1)
      fail($sformatf("block did not answer in down at edge %0d, expected %s", n, word_name(answer_due)));
    else if (sb_tx_data !== answer_due)
      fail($sformatf("block answered with %s at edge %0d, expected %s", word_name(sb_tx_data), n, word_name(answer_due)));
  endfunction

  // A link word with a wrong depth is a protocol error, which sends the block to clearing.
  function automatic void block_word_received(bit [31:0] word, int at_edge);
    if (word[31:28] >= LINK_REQ && word[31:28] <= LINK_REQ_ACK && word[7:0] != 8'd64) begin
      if (block_up)
        block_went_down(at_edge);
      block_sent_ack = 0;
      block_got_ack = 0;
      return;
    end
    case (word[31:28])
      LINK_REQ: begin
        if (block_up)
          block_went_down(at_edge);
        else
          block_got_ack = 0;
      end
      LINK_REQ_ACK: begin
        if (block_up)
          block_went_down(at_edge);
        else
          block_got_ack = 1;
      end
      LINK_ACK: if (!block_up) block_got_ack = 1;
      default: ;
    endcase
    block_check_up(at_edge);
  endfunction

  // FLIT PORT
  function automatic void log_offer(int e);
    offer_log_edge.push_back(e);
    offer_log_valid.push_back(flit_tx_valid === 1'b1);
    offer_log_ready.push_back(flit_tx_ready === 1'b1);
    offer_log_accepted.push_back(1'b0);
    offer_log_flit.push_back(flit_tx_data);
    if (offer_log_edge.size() > 16) begin
      void'(offer_log_edge.pop_front());
      void'(offer_log_valid.pop_front());
      void'(offer_log_ready.pop_front());
      void'(offer_log_accepted.pop_front());
      void'(offer_log_flit.pop_front());
    end
  endfunction

  function automatic int find_offer(int e);
    foreach (offer_log_edge[i])
      if (offer_log_edge[i] == e)
        return i;
    return -1;
  endfunction

  function automatic void take_flit(int n);
    log_offer(n + 1);
    offer_flit(n);
    if (n + 1 == block_down_edge && !block_up)
      keep_down_offer(offer_log_edge.size() - 1);
  endfunction

  // A flit that the block put on the port after edge flit_change_edge.
  function automatic void wire_seen(bit [511:0] flit);
    int high;
    wire_seen_edge = flit_change_edge;
    high = score.wire_high[flit[322:321]];
    score.wire_flit(flit, flit_change_edge);
    if (flit[320] && score.wire_high[flit[322:321]] > high) begin
      new_flit_channels.push_back(int'(flit[322:321]));
      if (new_flit_channels.size() > 64)
        void'(new_flit_channels.pop_front());
    end
    if (flit[320] && peer.state == LINK_UP && block_up
        && score.wire_high[flit[322:321]] >= peer.acks_sent[flit[322:321]] + WINDOW)
      fail($sformatf("block sent channel %0d sequence %0d with 64 flits unacknowledged", flit[322:321], flit[330:324]));
    if (flit[320]) begin
      wire_log_edge.push_back(flit_change_edge);
      wire_log_channel.push_back(int'(flit[322:321]));
      wire_log_seq.push_back(int'(flit[330:324]));
      if (wire_log_edge.size() > 400) begin
        void'(wire_log_edge.pop_front());
        void'(wire_log_channel.pop_front());
        void'(wire_log_seq.pop_front());
      end
    end else begin
      block_ack_only_seen++;
      block_ack_only_edges.push_back(flit_change_edge);
      if (block_ack_only_edges.size() > 100)
        void'(block_ack_only_edges.pop_front());
    end
  endfunction

  function automatic void offer_flit(int n);
    bit [511:0] flit;
    bit lost;
    bit damaged;
    int accepted;
    if (flit_tx_valid !== 1'b1)
      return;
    flit = flit_tx_data;
    if (flits_forbidden || (!block_up && n >= block_down_edge))
      fail("block presents a flit while its link is not up");
    if (flit[320] && retired_epoch >= 0 && block_epochs > retired_epoch && flit[319:256] == retired_header)
      fail($sformatf("block offers again, on a later link, the beat of the flit offered as its link left up (header %h)",
                     flit[319:256]));
    if (flit_change_edge > wire_seen_edge)
      wire_seen(flit);
    if (follow_pulse >= 0 && n + 1 - follow_pulse < 8)
      follow_taken++;
    if (flit_tx_ready !== 1'b1)
      return;
    for (int c = 0; c < 4; c++)
      if (flit[359 + c])
        naks_taken[c]++;

    damaged = 0;
    if (!flit[320] && block_drop_ack_only > 0) begin
      block_drop_ack_only--;
      return;
    end
    if (flit[320]) begin
      int c;
      c = int'(flit[322:321]);
      if (block_drop_sequenced[c] > 0) begin
        if (block_drop_skip[c] > 0) begin
          block_drop_skip[c]--;
        end else begin
          block_drop_sequenced[c]--;
          note($sformatf("bench drops block flit channel %0d sequence %0d", c, flit[330:324]));
          return;
        end
      end
    end
    lost = chance(block_drop_percent);
    if (lost)
      return;
    damaged = chance(block_corrupt_percent);
    if (damaged) begin
      int position;
      position = pick(0, 511);
      flit[position] = !flit[position];
    end
    accepted = peer.accepted;
    deliver_to_peer(flit, damaged, n);
    if (peer.accepted > accepted)
      offer_log_accepted[offer_log_accepted.size() - 1] = 1;
  endfunction

  function automatic bit adapter_ready();
    bit low;
    if (ready_forced_low)
      return 0;
    low = chance(ready_low_percent);
    return !low;
  endfunction

  function automatic void drive_flit(int n);
    bit [511:0] flit;
    bit [511:0] filler;
    bit ack_only;
    bit valid;
    bit lost;
    bit damaged;
    bit bad_request;
    if (adapter_model && peer_in_reset(n)) begin
      flit_rx_valid = 1'b0;
      flit_rx_data = random_flit();
      flit_tx_ready = adapter_ready();
      return;
    end

    // The adapter neither sends nor takes a flit from the edge of a coming div_align pulse
    // until its new phase holds, because the block's flit edges in between are not known.
    if (align_shift_edge >= 0 && n + 2 >= align_shift_edge && !align_follow) begin
      flit_rx_valid = 1'b0;
      flit_tx_ready = 1'b0;
      return;
    end
    if (forced_edge == n + 2) begin
      drive_forced_flit(n);
      return;
    end
    peer.far_drain(n);
    bad_request = peer.bad_ack_request || peer.bad_credit_request > 0;
    valid = peer.flit_cycle(flit, ack_only);
    if (bad_request && !(peer.bad_ack_request || peer.bad_credit_request > 0))
      bad_count_edge = n + 2;
    damaged = 0;
    if (valid && ack_only && peer_drop_ack_only > 0) begin
      peer_drop_ack_only--;
      valid = 0;
    end
    if (valid && flit[320]) begin
      int c;
      c = int'(flit[322:321]);
      if (peer_drop_sequenced[c] > 0) begin
        if (peer_drop_skip[c] > 0) begin
          peer_drop_skip[c]--;
        end else begin
          peer_drop_sequenced[c]--;
          note($sformatf("bench drops peer flit channel %0d sequence %0d", c, flit[330:324]));
          valid = 0;
        end
      end
    end
    if (valid) begin
      lost = chance(peer_drop_percent);
      if (lost)
        valid = 0;
    end
    if (valid) begin
      damaged = peer_corrupt_next > 0;
      if (damaged)
        peer_corrupt_next--;
      else
        damaged = chance(peer_corrupt_percent);
    end
    if (damaged) begin
      int position;
      position = pick(0, 511);
      flit[position] = !flit[position];
    end
    if (adapter_model)
      adapter_flit(n, valid, flit);
    // The filler is drawn on every flit cycle, because Verilator evaluates both operands of a
    // wide conditional and the four-state simulator only the selected one.
    filler = random_flit();
    flit_rx_valid = valid;
    flit_rx_data = valid ? flit : filler;
    if (valid && follow_pulse >= 0 && n + 2 - follow_pulse < 8)
      follow_driven++;
    flit_tx_ready = adapter_ready();
    if (down_ready_forced && block_leaving_at(n + 2))
      flit_tx_ready = down_ready_value;
    if (valid && flit[320] && flit[319:256] == watch_header && watch_edge < 0)
      watch_edge = n + 2;
    if (valid && flit[320] && first_flit_armed) begin
      first_flit_armed = 0;
      first_flit_edge = n + 2;
    end

    if (valid && damaged) begin
      bad_crc_delivered++;
    end else if (valid) begin
      mirror_flits.push_back(flit);
      mirror_due.push_back(n + 6 - (n + 2 - align_edge) % 4);
      if (drop_log_armed && flit[320]) begin
        drop_log_edges.push_back(n + 2);
        drop_log_headers.push_back(flit[319:256]);
      end
    end
  endfunction

  function automatic string count_kind(bit credit);
    if (credit)
      return "credit";
    return "ack";
  endfunction

  // The peer's own counts, built as the flit leaves, except the one replaced: forced_ahead
  // flits beyond the last flit of forced_channel that the block has put on the port.
  function automatic void drive_forced_flit(int n);
    bit [27:0] acks;
    bit [27:0] credits;
    bit [511:0] flit;
    bit [6:0] count;
    for (int c = 0; c < 4; c++) begin
      acks[7*c +: 7] = 7'(peer.expected[c]);
      credits[7*c +: 7] = 7'(peer.delivered[c]);
    end
    count = 7'(score.wire_high[forced_channel] + 1 + forced_ahead);
    if (forced_credit)
      credits[7*forced_channel +: 7] = count;
    else
      acks[7*forced_channel +: 7] = count;
    flit = counts_flit(acks, 4'h0, credits);
    if (forced_message != null) begin
      flit[255:0] = forced_message.data[0];
      flit[319:256] = forced_message.header[0];
      flit[320] = 1'b1;
      flit[322:321] = 2'(forced_message.channel);
      flit[323] = 1'b1;
      flit[330:324] = 7'(forced_sequence);
    end
    flit_rx_valid = 1'b1;
    flit_rx_data = seal(flit);
    flit_tx_ready = adapter_ready();
    forced_edge = -1;
    forced_sampled = n + 2;
    note($sformatf("peer flit for edge %0d with the %s count of channel %0d at %0d", n + 2,
                   count_kind(forced_credit), forced_channel, count));
  endfunction

  // Flits sampled by the block, each once the state it is checked against is known.
  function automatic void mirror_check(int n);
    while (mirror_due.size() > 0 && mirror_due[0] <= n) begin
      bit [511:0] flit;
      flit = mirror_flits.pop_front();
      void'(mirror_due.pop_front());
      if (!block_up)
        continue;
      for (int c = 0; c < 4; c++)
        if (flit[359 + c])
          naks_delivered++;
      if (flit[320]) begin
        int c;
        int distance;
        c = int'(flit[322:321]);
        distance = (int'(flit[330:324]) - mirror_expected[c]) & 127;
        if (distance == 0)
          mirror_expected[c]++;
        else if (distance < WINDOW)
          mirror_gaps++;
      end
    end
  endfunction

  // SIDEBAND PORT
  // The block is up as soon as its acknowledgement leaves, so its state follows the launch edge.
  function automatic void word_launched(int n);
    if (sb_tx_valid !== 1'b1)
      return;
    note($sformatf("block sends %s", word_name(sb_tx_data)));
    block_word_sent(sb_tx_data, n);
  endfunction

  function automatic void take_word(int n);
    if (sb_tx_valid !== 1'b1)
      return;
    if (adapter_model)
      adapter_take_word(sb_tx_data, n + 1);
    else
      peer.sample_word(sb_tx_data, n + 1);
  endfunction

  function automatic void drive_word(int n);
    bit [32:0] word;
    if (adapter_model) begin
      adapter_drive_word(n);
      return;
    end
    if (align_shift_edge >= 0 && n + 4 >= align_shift_edge) begin
      sb_rx_valid = 1'b0;
      return;
    end
    if (peer_words_held) begin
      sb_rx_valid = 1'b0;
      sb_rx_data = next_random();
      return;
    end
    word = peer.sideband_cycle();
    if (sideband_inject && !word[32] && (!inject_when_down || (!block_up && block_sent_ack))) begin
      sideband_inject = 0;
      word = {1'b1, sideband_inject_word};
      inject_sampled_edge = n + 4;
    end
    sb_rx_valid = word[32];
    if (word[32])
      sb_rx_data = word[31:0];
    else
      sb_rx_data = next_random();
    if (word[32]) begin
      note($sformatf("peer sends %s", word_name(word[31:0])));
      peer_word_edges[word[31:28]] = n + 4;
      block_word_sampled(word[31:0], n + 4);
    end
  endfunction

  function automatic string word_text(bit [31:0] word);
    if (word[31:28] >= LINK_REQ && word[31:28] <= LINK_REQ_ACK)
      return $sformatf("%s with depth %0d", word_name(word), word[7:0]);
    return word_name(word);
  endfunction

  // From the div_align edge the block can sample the early word at any edge up to edge 4, all of
  // which it must ignore. The block model does not see it. first_word follows for edge 8.
  function automatic void drive_early_word(int n);
    first_words_armed = 0;
    sb_rx_valid = 1'b1;
    sb_rx_data = early_word;
    early_word_edge = n + 4;
    sideband_inject_word = first_word;
    sideband_inject = 1;
    inject_when_down = 0;
    note($sformatf("peer sends %s for edges %0d to %0d, then %s for edge %0d",
                   word_text(early_word), n + 1, n + 4, word_text(first_word), n + 8));
  endfunction

  // TRAFFIC
  function automatic bit [39:0] random_line();
    int offset;
    bit [7:0] high;
    bit [31:0] low;
    if (line_pool > 0) begin
      offset = pick(0, line_pool - 1);
      return 40'(line_base + offset);
    end
    high = 8'(next_random());
    low = next_random();
    return {high, low};
  endfunction

  function automatic Message send_tx(int c, int beats, bit [39:0] line);
    Message m;
    m = score.create(c, beats, line);
    ring.send(m);
    return m;
  endfunction

  function automatic Message send_tx_random(int c, int beats);
    bit [39:0] line;
    line = random_line();
    return send_tx(c, beats, line);
  endfunction

  function automatic Message send_rx(int c, int beats);
    Message m;
    bit [39:0] line;
    line = random_line();
    m = score.create(c, beats, line);
    peer.queue(m);
    return m;
  endfunction

  function automatic void generate_traffic();
    bit [39:0] line;
    int beats;
    for (int c = 0; c < 4; c++) begin
      if (generate_tx[c] && ring.waiting[c].size() < 2) begin
        line = random_line();
        beats = pick(1, 2);
        void'(send_tx(c, beats, line));
      end
      if (generate_rx[c] && peer.source[c].size() < 2) begin
        beats = pick(1, 2);
        void'(send_rx(c, beats));
      end
    end
  endfunction

  function automatic void traffic(bit tx, bit rx);
    for (int c = 0; c < 4; c++) begin
      generate_tx[c] = tx;
      generate_rx[c] = rx;
    end
  endfunction

  function automatic void errors_off();
    peer_drop_percent = 0;
    peer_corrupt_percent = 0;
    block_drop_percent = 0;
    block_corrupt_percent = 0;
    ready_low_percent = 0;
  endfunction

  // WAITING
  task automatic cycles(int count);
    repeat (count) @(tick_done);
  endtask

  task automatic wait_up(int limit);
    int start;
    start = edge_number;
    while (!(peer.state == LINK_UP && block_up)) begin
      @(tick_done);
      if (edge_number - start > limit) begin
        fail($sformatf("link not up %0d core cycles after the request (peer state %0d, block up %0d)",
                       limit, peer.state, block_up));
        return;
      end
    end
  endtask

  task automatic wait_reset_done();
    while (reset_request > 0 || reset_hold > 0 || block_reset)
      @(tick_done);
  endtask

  task automatic settle(int limit);
    int start;
    start = edge_number;
    while (!(ring.queued() == 0 && score.tx_pending() == 0 && peer.quiet() && score.rx_pending() == 0)) begin
      @(tick_done);
      if (edge_number - start > limit) begin
        fail($sformatf("traffic did not drain within %0d core cycles", limit));
        score.report_pending();
        return;
      end
    end
  endtask

  // APB
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output bit ready_first, output bit aborted);
    int waited;
    rdata = 0;
    slverr = 0;
    ready_first = 0;
    aborted = 0;
    @(posedge apb_clk);
    #1;
    if (apb_rst_n !== 1'b1) begin
      aborted = 1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #1;
    if (apb_rst_n !== 1'b1) begin
      apb_psel = 1'b0;
      aborted = 1;
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        aborted = 1;
        return;
      end
      if (apb_pready === 1'b1) begin
        ready_first = waited == 0;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if ($isunknown({apb_pslverr, apb_prdata}) && !write)
          fail($sformatf("APB read of %03h returns unknown bits", address));
        @(posedge apb_clk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      waited++;
      if (waited > 64) begin
        fail($sformatf("APB access to %03h never completed", address));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        aborted = 1;
        return;
      end
    end
  endtask

  function automatic bit core_settled();
    return !block_reset && edge_number - reset_end_edge > 80;
  endfunction

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data);
    bit slverr;
    bit first;
    bit aborted;
    apb_access(0, address, 0, data, slverr, first, aborted);
    if (aborted)
      return;
    if (slverr)
      fail($sformatf("APB read of %03h ends with pslverr", address));
    if (first && core_settled())
      fail($sformatf("APB read of %03h completes in its first access cycle", address));
  endtask

  task automatic apb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit slverr;
    bit first;
    bit aborted;
    apb_access(1, address, data, unused, slverr, first, aborted);
    if (aborted)
      return;
    if (slverr)
      fail($sformatf("APB write of %03h ends with pslverr", address));
    if (first && core_settled())
      fail($sformatf("APB write of %03h completes in its first access cycle", address));
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input bit [11:0] address, input bit [31:0] wdata, input string what);
    bit [31:0] data;
    bit slverr;
    bit first;
    bit aborted;
    apb_access(write, address, wdata, data, slverr, first, aborted);
    if (!slverr)
      fail($sformatf("%s: %s of %03h completes without pslverr", what, write ? "write" : "read", address));
  endtask

  // An access while the core domain is in reset ends at once, with pslverr and zero data.
  task automatic expect_reset_error(input bit write, input bit [11:0] address, input bit [31:0] wdata);
    bit [31:0] data;
    bit slverr;
    bit first;
    bit aborted;
    apb_access(write, address, wdata, data, slverr, first, aborted);
    if (!first || !slverr || (!write && data !== 0))
      fail($sformatf("%s of %03h during a core reset: pready in first cycle %0d, pslverr %0d, data %08h",
                     write ? "write" : "read", address, first, slverr, data));
  endtask

  task automatic apb_reset(int length);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (length) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
  endtask

  // START
  task automatic power_on(int delay, int peer_wait);
    peer.request_wait = peer_wait;
    request_reset(24, 0, delay);
    fork
      begin
        repeat (3) @(posedge apb_clk);
        #1;
        apb_rst_n = 1'b1;
      end
    join_none
    wait_reset_done();
    wait_up(800);
  endtask

  function automatic void finish_bench();
    $display("summary: %0d beats ring to link (%0d reached the far ring), %0d beats link to ring, %0d far and %0d near error beats",
             score.tx_accepted, score.far_beats, score.rx_delivered, score.far_error_beats, score.near_error_beats);
    $display("summary: %0d snoops checked against earlier writebacks at the far ring", score.r1_checks);
    $display("FIGURE cycles %0d", edge_number);
    $display("summary: peer took %0d flits (%0d ack-only), saw %0d CRC errors, %0d gaps, %0d duplicates, received %0d naks",
             peer.flits_received, peer.ack_only_received, peer.crc_errors, peer.gaps, peer.duplicates, peer.naks_received);
    $display("summary: peer sent %0d flits (%0d ack-only) and %0d naks, made %0d replays, %0d of them on timeout",
             peer.flits_sent, peer.ack_only_sent, peer.naks_sent, peer.replays, peer.timeouts);
    if (resets_started > 1)
      $display("summary: %0d core resets checked edge by edge: %0d with flit edges at 1 and 3, %0d at 2 and 4 (%0d and %0d with a flit on the port before the fall), %0d with a sideband word on the port before the fall",
               reset_windows[1] + reset_windows[2], reset_windows[1], reset_windows[2], reset_windows_offered[1], reset_windows_offered[2],
               reset_windows_word[1] + reset_windows_word[2] + reset_windows_word[3] + reset_windows_word[4]);
    $display("TRACE flit_tx_valid changes %0d digest %08h", trace_changes, trace_digest);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // WATCHDOG
  initial begin
    #(60000.0);
    fail("watchdog: the test did not finish in 60 us");
    finish_bench();
  end

  // TEST SUPPORT
  bit [31:0] fork_data;
  bit fork_slverr;
  bit fork_first;
  bit fork_aborted;
  bit fork_done;

  task automatic apb_start(bit write, bit [11:0] address, bit [31:0] wdata);
    fork_done = 0;
    fork
      begin
        apb_access(write, address, wdata, fork_data, fork_slverr, fork_first, fork_aborted);
        fork_done = 1;
      end
    join_none
    #0;
  endtask

  task automatic wait_sent(Message m, int limit);
    int start;
    start = edge_number;
    while (m.sent < m.beats) begin
      @(tick_done);
      if (edge_number - start > limit) begin
        fail($sformatf("ring stop could not send %s", m.name()));
        return;
      end
    end
  endtask

  task automatic wait_epoch(int previous, int limit);
    int start;
    start = edge_number;
    while (!(block_epochs > previous && peer.state == LINK_UP && block_up)) begin
      @(tick_done);
      if (edge_number - start > limit) begin
        fail($sformatf("link did not come back within %0d core cycles", limit));
        return;
      end
    end
  endtask

  function automatic int next_aligned_edge(int from);
    int e;
    e = from;
    while ((e - align_edge) % 4 != 0)
      e++;
    return e;
  endfunction

  // Edges of the first sending and of the replay of the last sequenced flit logged for a channel.
  function automatic int replay_gap(int c, int mark);
    int first;
    int seq;
    first = -1;
    seq = -1;
    for (int i = 0; i < wire_log_edge.size(); i++) begin
      if (wire_log_edge[i] <= mark || wire_log_channel[i] != c)
        continue;
      if (first < 0) begin
        first = wire_log_edge[i];
        seq = wire_log_seq[i];
      end else if (wire_log_seq[i] == seq) begin
        return wire_log_edge[i] - first;
      end
    end
    return -1;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int start;
    int tx_start;
    int rx_start;
    real tx_rate;
    real rx_rate;
    int gaps;
    int duplicates;
    power_on(7, 0);
    traffic(1, 1);
    cycles(400);
    start = edge_number;
    tx_start = score.tx_accepted;
    rx_start = score.rx_delivered;
    cycles(1600);
    tx_rate = real'(score.tx_accepted - tx_start) / real'(edge_number - start);
    rx_rate = real'(score.rx_delivered - rx_start) / real'(edge_number - start);
    traffic(0, 0);
    settle(2000);
    $display("FIGURE tx_flits_per_core_cycle %0.3f", tx_rate);
    $display("FIGURE rx_flits_per_core_cycle %0.3f", rx_rate);
    if (tx_rate < 0.5)
      fail($sformatf("transmit path carries %0.3f flits per core cycle, below one flit per flit cycle", tx_rate));
    if (rx_rate < 0.5)
      fail($sformatf("receive path carries %0.3f flits per core cycle, below one flit per flit cycle", rx_rate));

    // adapter backpressure alone loses and repeats nothing
    gaps = peer.gaps;
    duplicates = peer.duplicates;
    ready_low_percent = 40;
    traffic(1, 1);
    cycles(800);
    traffic(0, 0);
    settle(2000);
    ready_low_percent = 0;
    if (peer.gaps != gaps || peer.duplicates != duplicates)
      fail($sformatf("%0d gaps and %0d duplicates at the peer with only adapter backpressure on the link",
                     peer.gaps - gaps, peer.duplicates - duplicates));
    expect_read(ADDRESS_REPLAY_COUNT, 0, "replays with a lossless link");
  endtask

  // Every four consecutive choices cover all four channels while each has work waiting.
  function automatic void check_round_robin(int choices [$], int first, int count, string what);
    if (choices.size() < first + count)
      fail($sformatf("%s: only %0d choices seen", what, choices.size()));
    for (int i = first; i + 4 <= first + count && i + 4 <= choices.size(); i++) begin
      bit [3:0] seen;
      seen = 0;
      for (int k = 0; k < 4; k++)
        seen[choices[i + k]] = 1;
      if (seen != 4'hF) begin
        fail($sformatf("%s: choices %0d to %0d are channels %0d %0d %0d %0d, not a round robin",
                       what, i, i + 3, choices[i], choices[i + 1], choices[i + 2], choices[i + 3]));
        return;
      end
    end
  endfunction

  // LATENCY
  task automatic test_latency();
    power_on(4, 0);
    cycles(60);
    score.latency_enabled = 1;
    for (int i = 0; i < 48; i++) begin
      void'(send_tx_random(i % 4, (i / 4) % 2 + 1));
      cycles(26 + i % 7);
    end
    settle(400);
    score.latency_enabled = 0;
    if (score.latency_count != 48)
      fail($sformatf("latency measured on %0d of 48 messages", score.latency_count));
    $display("FIGURE tx_latency_cycles %0d", score.latency_worst);
    if (score.latency_worst > 10)
      fail($sformatf("a last beat took %0d core cycles from ring_in to flit_tx_data, more than 10", score.latency_worst));

    // transmit arbitration with every staging FIFO full
    cycles(100);
    ready_forced_low = 1;
    cycles(20);
    for (int c = 0; c < 4; c++)
      repeat (6) void'(send_tx_random(c, 1));
    cycles(80);
    new_flit_channels.delete();
    ready_forced_low = 0;
    cycles(40);
    check_round_robin(new_flit_channels, 2, 14, "flits from full staging");
    settle(600);

    // egress arbitration with beats waiting in every receive buffer
    for (int c = 0; c < 4; c++)
      ring.hold_returns[c] = 1;
    for (int c = 0; c < 4; c++)
      repeat (18) void'(send_rx(c, 1));
    cycles(400);
    egress_channels.delete();
    for (int c = 0; c < 4; c++)
      ring.hold_returns[c] = 0;
    cycles(60);
    check_round_robin(egress_channels, 0, 24, "ring_out beats from full receive buffers");
    settle(600);
  endtask

  // The edge after which the block first puts a beat of m on flit_tx_data.
  task automatic wait_shown(Message m, int limit, output int shown);
    int start;
    shown = -1;
    start = edge_number;
    while (shown < 0 && edge_number - start < limit) begin
      @(tick_done);
      if (flit_tx_valid === 1'b1 && flit_tx_data[320] && flit_tx_data[319:256] == m.header[0])
        shown = flit_change_edge;
    end
  endtask

  // SAME-CYCLE COUNT
  // A one-beat message of channel c is timed by the ring edge at which it enters, so that the
  // block stores its flit (and shows it on flit_tx_data) at a known flit edge. A first message
  // gives the latency. The peer flit with a count covering the second one is sampled at the
  // flit edge before the store, so that the store falls in its check cycle, or with in_window
  // at the store's own edge, one flit cycle earlier, where the count is inside the window.
  task automatic same_cycle_count(int c, bit credit, bit in_window, bit [39:0] line);
    Message timing;
    Message counted;
    Message snoop;
    Message dropped;
    int latency;
    int shown;
    int entered;
    int store;
    int sampled;
    int errors;
    int epochs;
    int offered_epoch;
    string what;
    if (in_window)
      what = $sformatf("a %s count of channel %0d covering the flit stored at the edge that samples it", count_kind(credit), c);
    else
      what = $sformatf("a %s count of channel %0d covering the flit stored in its check cycle", count_kind(credit), c);
    settle(1500);
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
    cycles(40);
    timing = send_tx(c, 1, line + 40'h100);
    wait_shown(timing, 60, shown);
    if (shown < 0) begin
      fail($sformatf("bench: %s: the timing flit was not sent", what));
      return;
    end
    latency = shown - timing.ring_edge[0];
    cycles(40);

    // Same flit phase as the first message, and the store two flit edges before a sideband
    // edge, so that link_up falls as late as the restart allows.
    entered = edge_number + 4;
    while ((entered - timing.ring_edge[0]) % 2 != 0 || (entered + latency + 2 - align_edge) % 4 != 0)
      entered++;
    while (edge_number < entered - 2)
      @(tick_done);
    counted = send_tx(c, 1, line);
    store = entered + latency;
    forced_channel = c;
    forced_credit = credit;
    forced_ahead = 1;
    sampled = in_window ? store : store - 2;
    forced_edge = sampled;
    forced_sampled = -1;
    dropped = null;
    if (!in_window) begin
      dropped = score.create(RESPONSE, 1, line + 40'h200);
      forced_message = dropped;
      forced_sequence = peer.next_seq[RESPONSE];
    end
    if (credit) begin
      cycles(2);
      snoop = send_tx(SNOOP, 1, line);
    end
    errors = peer.link_errors_seen;
    epochs = block_epochs;
    offered_epoch = -1;
    wait_shown(counted, 40, shown);
    if (counted.ring_edge[0] != entered || shown != store || forced_sampled != sampled)
      fail($sformatf("bench: %s: the flit entered at edge %0d and was stored at edge %0d, planned %0d and %0d, peer flit at edge %0d",
                     what, counted.ring_edge[0], shown, entered, store, forced_sampled));
    forced_message = null;

    if (in_window) begin
      cycles(100);
      if (peer.link_errors_seen != errors || block_epochs != epochs || !block_up)
        fail($sformatf("block restarted the link for %s", what));
      expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, what);
      return;
    end

    while (block_epochs == epochs && edge_number - store < 600) begin
      @(tick_done);
      if (credit && offered_epoch < 0 && flit_tx_valid === 1'b1 && flit_tx_data[320] && flit_tx_data[319:256] == snoop.header[0])
        offered_epoch = block_epochs;
    end
    if (peer.link_errors_seen != errors + 1 || peer.last_error_code != 1)
      fail($sformatf("%s: expected one LINK_ERROR with code 1, saw %0d, last code %0d",
                     what, peer.link_errors_seen - errors, peer.last_error_code));
    if (offered_epoch >= 0)
      fail($sformatf("%s: the snoop held behind the counted writeback was offered before the restart, so the count was taken", what));
    wait_epoch(epochs, 1000);
    settle(1500);
    if (dropped.near_first >= 0)
      fail($sformatf("%s: the beat of the flit with that count reached ring_out", what));
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 1, what);
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, what);
    if (credit && snoop.far_first <= counted.far_last)
      fail($sformatf("%s: the snoop reached the far ring before its writeback", what));
  endtask

  // LINK ERRORS
  task automatic test_errors();
    bit [31:0] value;
    int gaps_before;
    int bad_before;
    int naks_before;
    int count;
    int mark;
    int gap;
    power_on(4, 1);
    apb_write(ADDRESS_REPLAY_TIMEOUT, 96);
    peer.replay_timeout = 96;
    peer.idle_interval = 12;

    // loss and damage in both directions with adapter backpressure
    traffic(1, 1);
    peer_drop_percent = 3;
    peer_corrupt_percent = 4;
    block_drop_percent = 3;
    block_corrupt_percent = 3;
    ready_low_percent = 15;
    cycles(1500);
    traffic(0, 0);
    cycles(100);
    errors_off();
    settle(4000);
    note($sformatf("random phase: peer saw %0d gaps and %0d CRC errors and made %0d replays",
                   peer.gaps, peer.crc_errors, peer.replays));

    apb_write(ADDRESS_CRC_ERROR_COUNT, 0);
    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
    apb_write(ADDRESS_REPLAY_COUNT, 0);
    gaps_before = mirror_gaps;
    bad_before = bad_crc_delivered;
    naks_before = naks_delivered;

    // a peer flit lost in a burst is naked by the block
    count = peer.naks_received;
    peer_drop_skip[REQUEST] = 1;
    peer_drop_sequenced[REQUEST] = 1;
    repeat (6) void'(send_rx(REQUEST, 1));
    settle(800);
    if (peer.naks_received == count)
      fail("block did not nak the sequence gap left by a lost flit");

    // a block flit lost in a burst is replayed on the peer's nak
    count = peer.naks_sent;
    block_drop_skip[SNOOP] = 1;
    block_drop_sequenced[SNOOP] = 1;
    repeat (6) void'(send_tx_random(SNOOP, 1));
    settle(800);
    if (peer.naks_sent == count)
      fail("bench: the peer sent no nak for the lost block flit");

    // the last block flit lost: only the replay timeout brings it back
    mark = edge_number;
    block_drop_sequenced[RESPONSE] = 1;
    void'(send_tx_random(RESPONSE, 1));
    settle(1000);
    gap = replay_gap(RESPONSE, mark);
    if (gap < 2 * 96 || gap > 2 * 96 + 16)
      fail($sformatf("replay by timeout came %0d core cycles after the flit, REPLAY_TIMEOUT is 96 flit cycles", gap));

    // the last peer flit lost: the block takes the peer's replay
    peer_drop_sequenced[WRITEBACK] = 1;
    void'(send_rx(WRITEBACK, 1));
    settle(1000);

    // a duplicate is answered by an ack-only flit without waiting for the idle interval
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 255);
    cycles(80);
    count = block_ack_only_seen;
    peer.duplicate_request = 1 + REQUEST;
    cycles(40);
    if (block_ack_only_seen == count)
      fail("block did not answer a duplicate flit with an ack-only flit");
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 32);

    // twenty CRC errors in a row are all counted
    traffic(0, 1);
    peer_corrupt_next = 20;
    while (peer_corrupt_next > 0)
      @(tick_done);
    traffic(0, 0);
    settle(2000);
    expect_read(ADDRESS_CRC_ERROR_COUNT, bad_crc_delivered - bad_before, "CRC errors counted");
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, mirror_gaps - gaps_before, "sequence gaps counted");
    apb_read(ADDRESS_REPLAY_COUNT, value);
    if (value < naks_delivered - naks_before + 1)
      fail($sformatf("REPLAY_COUNT %0d, but %0d naks and one timeout reached the block", value, naks_delivered - naks_before));

    // credits that come back only in ack-only flits, the first six of them lost
    peer.far_hold[RESPONSE] = 1;
    repeat (70) void'(send_tx_random(RESPONSE, 1));
    count = edge_number;
    while (peer.buffered(RESPONSE) < WINDOW && edge_number - count < 800)
      @(tick_done);
    cycles(200);
    if (score.tx_pending() == 0)
      fail("bench: the response channel did not stall on the full far buffer");
    peer_drop_ack_only = 6;
    peer.far_hold[RESPONSE] = 0;
    settle(1500);
    if (peer_drop_ack_only != 0)
      note("fewer ack-only flits than expected were dropped");

    // the block's ack-only flits lost after its receive buffer drained
    ring.hold_returns[RESPONSE] = 1;
    repeat (80) void'(send_rx(RESPONSE, 1));
    count = edge_number;
    while (!(peer.next_seq[RESPONSE] - peer.credit[RESPONSE] >= WINDOW && peer.pending_message[RESPONSE].size() == 0)
           && edge_number - count < 1200)
      @(tick_done);
    if (edge_number - count >= 1200)
      fail("bench: the block's receive buffer did not fill");
    block_drop_ack_only = 3;
    ring.hold_returns[RESPONSE] = 0;
    settle(1500);
    if (score.rx_pending() > 0)
      fail("the block never repeated the credits of its lost ack-only flits, so the response channel stalled");
    if (block_drop_ack_only != 0)
      note("fewer block ack-only flits than expected were dropped");

    // counts that cover exactly the flit that the block stores in the check cycle are out of
    // window; one flit cycle earlier they are not
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 255);
    peer.idle_interval = 1000;
    same_cycle_count(REQUEST, 0, 1, 40'h00_6000_0010);
    same_cycle_count(REQUEST, 0, 0, 40'h00_6000_0020);
    same_cycle_count(WRITEBACK, 1, 0, 40'h00_6000_0030);
    peer.idle_interval = 12;
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 32);
  endtask

  task automatic expect_no_flits(int count, string what);
    repeat (count) begin
      @(tick_done);
      if (flit_tx_valid === 1'b1) begin
        fail($sformatf("block presents a flit %s", what));
        return;
      end
    end
  endtask

  // CORE RESET
  task automatic test_core_reset();
    bit [31:0] data;
    bit slverr;
    bit first;
    bit aborted;
    int words_before;
    int epochs;
    int answer;
    int phase_before;
    power_on(5, 0);
    apb_write(ADDRESS_REPLAY_TIMEOUT, 32'h0AB);
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 32'h1A);
    expect_read(ADDRESS_REPLAY_TIMEOUT, 32'h0AB, "written value");
    traffic(1, 1);
    cycles(300);

    // long reset with junk on the ring ports, the ring stop leaving reset 15 cycles late
    junk_in_reset = 1;
    request_reset(96, 15, 6);
    while (!(block_reset && reset_low_edges >= 40))
      @(tick_done);
    expect_reset_error(0, ADDRESS_ID, 0);
    expect_reset_error(1, ADDRESS_IDLE_ACK_INTERVAL, 32'h11);
    wait_reset_done();
    junk_in_reset = 0;
    cycles(48);
    for (int c = 0; c < 4; c++)
      if (ring_credits_after_reset[c] < 4)
        fail($sformatf("a ring stop leaving reset 15 cycles after the block saw %0d ingress credits on channel %0d",
                       ring_credits_after_reset[c], c));
    wait_up(800);
    expect_read(ADDRESS_REPLAY_TIMEOUT, 32'h100, "REPLAY_TIMEOUT after a core reset");
    expect_read(ADDRESS_IDLE_ACK_INTERVAL, 32'h20, "IDLE_ACK_INTERVAL after a core reset and a write during it");
    expect_read(ADDRESS_LINK_RESET_COUNT, 1, "LINK_RESET_COUNT after a core reset");
    cycles(300);

    // short reset, the ring stop leaving reset 15 cycles early: its first egress credit
    // comes in the first cycle after the block's reset ends
    traffic(0, 0);
    settle(2000);
    for (int c = 0; c < 4; c++)
      ring.hold_returns[c] = 1;
    request_reset(24, -15, 4);
    wait_reset_done();
    apb_access(0, ADDRESS_ID, 0, data, slverr, first, aborted);
    if (!(slverr && first && data == 0) && !(!slverr && data == 32'h5649_0001))
      fail($sformatf("read of ID right after a core reset: pslverr %0d, first cycle %0d, data %08h", slverr, first, data));
    wait_up(800);
    for (int c = 0; c < 4; c++)
      repeat (8) void'(send_rx(c, 1));
    settle(1000);
    for (int c = 0; c < 4; c++) begin
      if (ring.given[c] != 0)
        fail($sformatf("block left %0d egress credits of channel %0d unused", ring.given[c], c));
      ring.hold_returns[c] = 0;
    end

    // reset in the middle of an APB write
    traffic(1, 1);
    cycles(200);
    apb_start(1, ADDRESS_REPLAY_TIMEOUT, 32'h0CD);
    while (apb_psel !== 1'b1)
      @(tick_done);
    request_reset(40, 0, 4);
    while (!fork_done)
      @(tick_done);
    if (!fork_slverr)
      fail("an APB write cut by a core reset did not end with pslverr");
    wait_reset_done();
    wait_up(800);
    expect_read(ADDRESS_REPLAY_TIMEOUT, 32'h100, "a write cut by a core reset taking effect after it");
    cycles(300);
    traffic(0, 0);
    settle(2000);
    expect_read(ADDRESS_LINK_RESET_COUNT, 1, "LINK_RESET_COUNT after the last core reset");

    // reset asserted while a flit is offered, then a flit with a bad CRC in the first flit cycle
    // after it and an APB read at once: the flit domain is still in reset and ignores the flit
    traffic(1, 1);
    cycles(200);
    reset_on_offer = 1;
    damaged_after_reset = 1;
    request_reset(24, 0, 6);
    while (!block_reset)
      @(tick_done);
    if (!reset_offer_valid)
      fail("bench: core_rst_n was not asserted while a flit was offered");
    while (block_reset)
      @(tick_done);
    apb_access(0, ADDRESS_CRC_ERROR_COUNT, 0, data, slverr, first, aborted);
    if (!(slverr && first && data == 0) && !(!slverr && data == 0))
      fail($sformatf("read of CRC_ERROR_COUNT right after a core reset: pslverr %0d, first cycle %0d, data %08h",
                     slverr, first, data));
    else
      note($sformatf("read of CRC_ERROR_COUNT right after the core reset: pslverr %0d, first cycle %0d", slverr, first));
    wait_reset_done();
    wait_up(800);
    damaged_after_reset = 0;
    expect_read(ADDRESS_CRC_ERROR_COUNT, 0, "a damaged flit offered in the first cycle after a core reset");
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, "a damaged flit offered in the first cycle after a core reset");
    expect_read(ADDRESS_LINK_RESET_COUNT, 1, "one exchange after a core reset during a flit");
    cycles(200);
    traffic(0, 0);
    settle(2000);

    // RESETS AT EITHER FLIT PHASE
    // Every reset after the first is checked edge by edge as it happens. These meet each flit
    // phase twice in mid-traffic with a flit on the port, then the block's LINK_ACK in the
    // exchange, launched at reset edge 1, 2, 3 and 4 in turn.
    traffic(1, 1);
    for (int i = 0; i < 4; i++) begin
      cycles(60 + 7 * i);
      phase_before = reset_windows_offered[1 + i % 2];
      reset_on_offer = 1;
      reset_flit_phase = 1 + i % 2;
      request_reset(24, 0, 4 + i);
      wait_reset_done();
      if (reset_windows_offered[1 + i % 2] == phase_before)
        fail($sformatf("bench: the reset with flit edges at %0d and %0d met no flit on the port", 1 + i % 2, 3 + i % 2));
      wait_up(800);
    end
    request_reset(24, 0, 4);
    for (int k = 1; k <= 4; k++) begin
      answer = peer_word_edges[LINK_REQ_ACK];
      while (peer_word_edges[LINK_REQ_ACK] == answer || block_reset)
        @(tick_done);
      answer = peer_word_edges[LINK_REQ_ACK] + 4;
      words_before = reset_windows_word[k];
      reset_start_edge = answer - (k - 1);
      request_reset(24, 0, 4 + k);
      while (!(block_reset && reset_low_edges >= 5))
        @(tick_done);
      if (reset_window_first != answer - (k - 1))
        fail($sformatf("bench: the reset meant to start %0d edges before the block's LINK_ACK was not checked", k - 1));
      else if (reset_windows_word[k] != words_before + (k <= 2 ? 1 : 0))
        fail($sformatf("bench: a LINK_ACK due at reset edge %0d was shown on the port before the fall %0d times",
                       k, reset_windows_word[k] - words_before));
      wait_reset_done();
    end
    wait_up(800);
    cycles(100);
    traffic(0, 0);
    settle(2000);

    // BOTH DIES RESET
    // The peer's LINK_REQ is sampled at edge 12 after div_align, one sideband cycle after the
    // first word that the block takes, which test=div_align sends for edge 8. div_align comes
    // 4 to 7 edges after the reset, to meet every phase of the divider.
    for (int delay = 4; delay <= 7; delay++) begin
      words_before = block_words.size();
      epochs = block_epochs;
      request_reset(24, 0, delay);
      while (!block_reset)
        @(tick_done);
      peer.core_reset();
      peer.request_wait = 1;
      wait_reset_done();
      wait_epoch(epochs, 800);

      answer = -1;
      for (int i = words_before; i < block_words.size() && answer < 0; i++)
        if (block_words[i][31:28] == LINK_REQ_ACK)
          answer = block_word_edges[i];
      if (peer_word_edges[LINK_REQ] != align_edge + 12)
        fail($sformatf("bench: the peer's LINK_REQ was sampled at edge %0d, expected %0d",
                       peer_word_edges[LINK_REQ], align_edge + 12));
      else if (answer < 0)
        fail($sformatf("block did not answer a LINK_REQ sampled at edge %0d, 12 after div_align", align_edge + 12));
      else
        $display("summary: both dies reset, div_align %0d after: LINK_REQ sampled at div_align + 12, LINK_REQ_ACK at + %0d",
                 delay, answer - align_edge);

      traffic(1, 1);
      cycles(100);
      traffic(0, 0);
      settle(2000);
    end
  endtask

  // APB RESET
  task automatic test_apb_reset();
    bit [31:0] value;
    bit [31:0] again;
    Message marker;
    int taken;
    int epochs;
    int released;
    power_on(6, 0);
    apb_write(ADDRESS_REPLAY_TIMEOUT, 32'h0F0);
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 32'h18);
    traffic(1, 1);
    cycles(200);

    // alone, then an access in the first cycle after it
    apb_reset(3);
    expect_read(ADDRESS_REPLAY_TIMEOUT, 32'h0F0, "configuration after an APB reset");
    expect_read(ADDRESS_IDLE_ACK_INTERVAL, 32'h18, "configuration after an APB reset");

    // in the middle of a write
    apb_start(1, ADDRESS_IDLE_ACK_INTERVAL, 32'h1C);
    while (apb_penable !== 1'b1)
      @(tick_done);
    apb_reset(3);
    while (!fork_done)
      @(tick_done);
    apb_read(ADDRESS_IDLE_ACK_INTERVAL, value);
    if (value != 32'h18 && value != 32'h1C)
      fail($sformatf("IDLE_ACK_INTERVAL reads %08h after a write cut by an APB reset", value));
    repeat (20) @(posedge apb_clk);
    apb_read(ADDRESS_IDLE_ACK_INTERVAL, again);
    if (again != value)
      fail($sformatf("a write cut by an APB reset took effect late (%08h then %08h)", value, again));

    // in the middle of a read
    apb_start(0, ADDRESS_ID, 0);
    while (apb_penable !== 1'b1)
      @(tick_done);
    apb_reset(2);
    while (!fork_done)
      @(tick_done);
    expect_read(ADDRESS_ID, 32'h5649_0001, "ID after an APB reset");
    expect_read(ADDRESS_REPLAY_TIMEOUT, 32'h0F0, "configuration after APB resets");

    // alone, asserted while a flit is offered: flits keep flowing, and a peer flit offered in
    // the first flit cycle after it is taken as usual
    traffic(1, 0);
    cycles(100);
    peer.hold[REQUEST] = 1;
    marker = send_rx(REQUEST, 1);
    watch_header = marker.header[0];
    watch_edge = -1;
    cycles(40);
    epochs = block_epochs;
    do begin
      @(posedge apb_clk);
      #1;
    end while (flit_tx_valid !== 1'b1);
    apb_rst_n = 1'b0;
    taken = score.tx_accepted;
    repeat (4) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    taken = score.tx_accepted - taken;
    if (taken == 0)
      fail("no block flit reached the peer during an APB reset");
    fork
      begin
        @(posedge apb_clk);
        peer.hold[REQUEST] = 0;
        released = edge_number;
      end
    join_none
    expect_read(ADDRESS_REPLAY_TIMEOUT, 32'h0F0, "an access in the first cycle after an APB reset during traffic");
    cycles(100);
    if (watch_edge < 0)
      fail("bench: the peer did not offer its flit after the APB reset");
    else if (watch_edge > released + 4)
      fail($sformatf("bench: the peer offered its flit at edge %0d, the APB reset ended after edge %0d",
                     watch_edge, released));
    else
      note($sformatf("%0d block flits reached the peer during the APB reset, the peer offered its flit for edge %0d",
                     taken, watch_edge));
    if (marker.near_first < 0)
      fail("a peer flit offered right after an APB reset did not reach ring_out");
    if (block_epochs != epochs)
      fail("the link restarted across an APB reset");

    cycles(200);
    traffic(0, 0);
    settle(2000);
    expect_read(ADDRESS_LINK_RESET_COUNT, 1, "link restarts across APB resets");
    expect_read(ADDRESS_CRC_ERROR_COUNT, 0, "CRC errors across APB resets");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "protocol errors across APB resets");

    // PEER LINK_REQ AFTER AN APB RESET
    // The peer restarts during an APB reset, and its LINK_REQ is held until the first sideband
    // cycle after apb_rst_n rises. The APB reset leaves the link alone, so the block must leave
    // the link one sideband cycle after it samples the word.
    epochs = block_epochs;
    peer_words_held = 1;
    peer.restart();
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    peer_words_held = 0;
    released = next_aligned_edge(edge_number + 1) + 4;
    wait_epoch(epochs, 800);

    if (peer_word_edges[LINK_REQ] != released)
      fail($sformatf("bench: the peer's LINK_REQ was sampled at edge %0d, expected %0d",
                     peer_word_edges[LINK_REQ], released));
    else if (block_down_edge != released + 4)
      fail($sformatf("block left the link at edge %0d for a LINK_REQ sampled at edge %0d", block_down_edge, released));
    else
      $display("summary: LINK_REQ sampled at edge %0d, first after an APB reset; block down at edge %0d, up at edge %0d",
               released, block_down_edge, block_up_edge);
    settle(2000);
    expect_read(ADDRESS_LINK_RESET_COUNT, 2, "a peer LINK_REQ right after an APB reset");
  endtask

  // DIV_ALIGN
  task automatic test_div_align();
    int epochs;
    int words_before;
    int gaps;
    int duplicates;
    int crc_errors;
    int distance;
    bit depth_first;
    int errors;
    int crossed;
    power_on(4, 0);
    for (int delay = 4; delay <= 10; delay++) begin
      traffic(1, 1);
      cycles(120);
      traffic(0, 0);
      request_reset(18 + delay % 3, 0, delay);
      wait_reset_done();
      wait_up(800);
      settle(1500);
    end
    request_reset(20, 0, 37);
    wait_reset_done();
    wait_up(900);

    // a pulse that finds the phase right changes nothing
    traffic(1, 1);
    cycles(100);
    align_extra_edge = next_aligned_edge(edge_number + 2);
    cycles(300);
    if (!pulse_offer_valid)
      fail("bench: the pulse that finds the phase right was sampled with no flit offered");
    traffic(0, 0);
    settle(1500);

    // pulses that move the phase by one to three core cycles while a flit is offered: the
    // adapter follows the new phase, and nothing is lost, repeated or restarted
    epochs = block_epochs;
    words_before = block_words.size();
    gaps = peer.gaps;
    duplicates = peer.duplicates;
    crc_errors = peer.crc_errors;
    for (int shift = 1; shift <= 3; shift++) begin
      traffic(1, 1);
      cycles(100);
      align_shift_edge = next_aligned_edge(edge_number + 8) + shift;
      while (align_shift_edge >= 0)
        @(tick_done);
      if (!pulse_offer_valid)
        fail($sformatf("bench: the pulse that moves the phase by %0d was sampled with no flit offered", shift));
      cycles(200);
      traffic(0, 0);
      settle(1500);
    end
    if (block_epochs != epochs || block_words.size() != words_before)
      fail("block left the link or sent a sideband word across div_align pulses that moved the phase");
    if (peer.gaps != gaps || peer.duplicates != duplicates || peer.crc_errors != crc_errors)
      fail($sformatf("%0d gaps, %0d duplicates and %0d CRC errors at the peer across div_align pulses that moved the phase",
                     peer.gaps - gaps, peer.duplicates - duplicates, peer.crc_errors - crc_errors));
    expect_read(ADDRESS_CRC_ERROR_COUNT, 0, "div_align pulses that moved the phase");
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, "div_align pulses that moved the phase");
    expect_read(ADDRESS_REPLAY_COUNT, 0, "div_align pulses that moved the phase");

    // pulses while core_rst_n is low are ignored, and the domains wait for the next one
    for (int early = 1; early <= 9; early += 8) begin
      align_early = early;
      request_reset(20, 0, 40);
      wait_reset_done();
      while (edge_number < align_request_edge) begin
        if (sb_tx_valid !== 1'b0 || flit_tx_valid !== 1'b0)
          fail($sformatf("flit or sideband output valid %0d edges after the reset, before the first div_align after it",
                         edge_number - reset_end_edge));
        @(tick_done);
      end
      wait_up(800);
      traffic(1, 1);
      cycles(100);
      traffic(0, 0);
      settle(1500);
    end

    // FIRST SIDEBAND WORD AFTER A CORE RESET
    // The block takes no word before edge 8 of the first pulse after a core reset and takes the
    // one sampled at edge 8, whatever the distance from the reset. A link word with a depth
    // other than 64 brings LINK_ERROR code 2 and a protocol error, a word of type 9 only the
    // protocol error. Each reset has one of them at edge 4 and the other at edge 8, so exactly
    // one protocol error is counted, and LINK_ERROR follows only from a bad depth at edge 8.
    for (int i = 0; i < 5; i++) begin
      distance = i < 4 ? 4 + i : 20;
      depth_first = i % 2 == 1 || distance == 20;
      traffic(1, 1);
      cycles(60);
      errors = peer.link_errors_seen;
      early_word = depth_first ? sideband_word(4'd9, 8'd64) : sideband_word(LINK_REQ, 8'd32);
      first_word = depth_first ? sideband_word(LINK_ACK, 8'd16) : sideband_word(4'd9, 8'd64);
      first_words_armed = 1;
      request_reset(24, 0, distance);
      wait_reset_done();
      wait_up(800);
      traffic(0, 0);
      if (early_word_edge != align_edge + 4 || inject_sampled_edge != align_edge + 8)
        fail($sformatf("bench: the first words after the reset were sampled at edges %0d and %0d of div_align, not 4 and 8",
                       early_word_edge - align_edge, inject_sampled_edge - align_edge));
      else if (depth_first && (peer.link_errors_seen != errors + 1 || peer.last_error_code != 2))
        fail($sformatf("div_align %0d after the reset: %0d LINK_ERROR (last code %0d) for %s sampled at edge 8, expected one with code 2",
                       distance, peer.link_errors_seen - errors, peer.last_error_code, word_text(first_word)));
      else if (!depth_first && peer.link_errors_seen != errors)
        fail($sformatf("div_align %0d after the reset: block sent LINK_ERROR for %s sampled at edge 4",
                       distance, word_text(early_word)));
      expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 1,
                  $sformatf("div_align %0d after the reset, %s at edge 4 and %s at edge 8", distance, word_text(early_word), word_text(first_word)));
      apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
      settle(1500);
    end

    // PULSES THAT MOVE THE PHASE IN MID-TRAFFIC
    // The adapter moves its own dividers on the pulse's edge and keeps sending and taking flits
    // through edges 1 to 7. Flits can be missed or taken twice there, and the replay recovers
    // them, so every message still arrives once and in order. The block keeps its link.
    epochs = block_epochs;
    words_before = block_words.size();
    errors = peer.link_errors_seen;
    gaps = peer.gaps;
    duplicates = peer.duplicates;
    crossed = 0;
    for (int shift = 1; shift <= 3; shift++) begin
      traffic(1, 1);
      cycles(60);
      align_follow = 1;
      follow_taken = 0;
      follow_driven = 0;
      align_shift_edge = next_aligned_edge(edge_number + 8) + shift;
      while (align_shift_edge >= 0 || follow_pulse >= 0)
        @(tick_done);
      align_follow = 0;
      if (follow_taken == 0 || follow_driven == 0)
        fail($sformatf("bench: %0d block flits taken and %0d peer flits sent in the window of a pulse that moved the phase by %0d",
                       follow_taken, follow_driven, shift));
      crossed += follow_taken + follow_driven;
      cycles(120);
      traffic(0, 0);
      settle(2000);
    end
    if (block_epochs != epochs || block_words.size() != words_before || peer.link_errors_seen != errors)
      fail("block left the link or sent a sideband word across div_align pulses that moved the phase in mid-traffic");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "div_align pulses that moved the phase in mid-traffic");
    $display("summary: pulses that moved the phase in mid-traffic: %0d flits crossed in the windows, the peer saw %0d gaps and %0d duplicates",
             crossed, peer.gaps - gaps, peer.duplicates - duplicates);
  endtask

  // HAZARD TABLE
  task automatic test_hazard();
    Message writeback;
    Message snoop;
    Message other;
    Message filler;
    bit [31:0] value;
    bit [6:0] credit_before;
    int started;
    int released;
    int credit_edge;
    power_on(5, 0);
    cycles(40);

    // a snoop waits until its earlier writeback has left the far receive buffer
    apb_write(ADDRESS_HAZARD_HOLD_COUNT, 0);
    peer.far_hold[WRITEBACK] = 1;
    writeback = send_tx(WRITEBACK, 2, 40'h00_1000_0040);
    cycles(60);
    other = send_tx(SNOOP, 1, 40'h00_1000_0041);
    snoop = send_tx(SNOOP, 1, 40'h00_1000_0040);
    cycles(300);
    if (other.far_first < 0)
      fail("a snoop to another line was held");
    if (snoop.far_first >= 0)
      fail("the snoop left the far side while its writeback was held there");
    apb_read(ADDRESS_STATUS, value);
    if (value != 32'h0000_0103)
      fail($sformatf("STATUS %08h with one writeback pending, expected 00000103", value));
    apb_read(ADDRESS_HAZARD_HOLD_COUNT, value);
    if (value < 250 || value > edge_number - snoop.ring_edge[0])
      fail($sformatf("HAZARD_HOLD_COUNT %0d for a snoop held about %0d core cycles", value, edge_number - snoop.ring_edge[0]));
    peer.far_hold[WRITEBACK] = 0;
    settle(800);
    if (snoop.far_first <= writeback.far_last)
      fail("the snoop reached the far ring before its writeback");

    // every entry in turn holds a snoop behind its writeback
    for (int i = 0; i < HAZARD_ENTRIES + 3; i++) begin
      peer.far_hold[WRITEBACK] = 1;
      writeback = send_tx(WRITEBACK, 1 + i % 2, 40'h00_1000_1000 + 40'(i));
      wait_sent(writeback, 100);
      snoop = send_tx(SNOOP, 1, writeback.line);
      cycles(40);
      if (snoop.far_first >= 0)
        fail($sformatf("snoop %0d of the walk left the far side while its writeback was held there", i));
      peer.far_hold[WRITEBACK] = 0;
      settle(400);
      if (snoop.far_first <= writeback.far_last)
        fail($sformatf("snoop %0d of the walk reached the far ring before its writeback", i));
    end

    // a snoop is not held by a later writeback to its line
    cycles(60);
    apb_write(ADDRESS_HAZARD_HOLD_COUNT, 0);
    peer.far_hold[WRITEBACK] = 1;
    void'(send_tx(SNOOP, 1, 40'h00_1000_0100));
    void'(send_tx(SNOOP, 1, 40'h00_1000_0101));
    void'(send_tx(SNOOP, 1, 40'h00_1000_0102));
    snoop = send_tx(SNOOP, 1, 40'h00_1000_0080);
    wait_sent(snoop, 100);
    writeback = send_tx(WRITEBACK, 2, 40'h00_1000_0080);
    cycles(300);
    if (snoop.far_first < 0)
      fail("a snoop was held by a writeback to its line that came after it");
    if (writeback.far_last >= 0)
      fail("bench: the far writeback ring was not held");
    expect_read(ADDRESS_HAZARD_HOLD_COUNT, 0, "hold cycles with no earlier writeback");
    peer.far_hold[WRITEBACK] = 0;
    settle(800);

    // a full table is not taken for an empty one
    cycles(100);
    peer.far_hold[WRITEBACK] = 1;
    started = ring.writebacks_started;
    writeback = send_tx(WRITEBACK, 2, 40'h00_1000_0200);
    wait_sent(writeback, 100);
    snoop = send_tx(SNOOP, 1, 40'h00_1000_0200);
    wait_sent(snoop, 100);
    for (int i = 0; i < 40; i++)
      filler = send_tx(WRITEBACK, 1, 40'h00_1000_0300 + 40'(i));
    cycles(500);
    if (ring.writebacks_started - started != HAZARD_ENTRIES)
      fail($sformatf("%0d writebacks accepted while none could leave, the table has %0d entries",
                     ring.writebacks_started - started, HAZARD_ENTRIES));
    apb_read(ADDRESS_STATUS, value);
    if (value[13:8] != HAZARD_ENTRIES)
      fail($sformatf("STATUS shows %0d hazard entries in use, expected %0d", value[13:8], HAZARD_ENTRIES));
    if (snoop.far_first >= 0)
      fail("the snoop was released while the table was full");
    peer.far_hold[WRITEBACK] = 0;
    settle(2000);
    if (snoop.far_first <= writeback.far_last)
      fail("the snoop reached the far ring before its writeback");

    // a snoop stalled on link credit is not held by younger writebacks that wrap the table
    cycles(100);
    peer.far_hold[SNOOP] = 1;
    for (int i = 0; i < WINDOW; i++)
      filler = send_tx(SNOOP, 1, 40'h00_1000_0500 + 40'(i));
    started = edge_number;
    while (peer.buffered(SNOOP) < WINDOW && edge_number - started < 800)
      @(tick_done);
    if (peer.buffered(SNOOP) < WINDOW)
      fail($sformatf("bench: the far snoop receive buffer holds %0d snoops, expected %0d", peer.buffered(SNOOP), WINDOW));
    snoop = send_tx(SNOOP, 1, 40'h00_1000_0400);
    wait_sent(snoop, 100);

    // younger writebacks drain through the table three times over
    started = ring.writebacks_started;
    for (int i = 0; i < 3 * HAZARD_ENTRIES; i++)
      writeback = send_tx(WRITEBACK, 1 + i % 2, i == 0 ? snoop.line : 40'h00_1000_0600 + 40'(i));
    released = edge_number;
    while (writeback.far_last < 0 && edge_number - released < 3000)
      @(tick_done);
    if (writeback.far_last < 0)
      fail("the writebacks behind the stalled snoop did not drain");
    cycles(60);
    apb_read(ADDRESS_STATUS, value);
    if (value[13:8] != 0)
      fail($sformatf("STATUS shows %0d hazard entries in use after the writebacks drained", value[13:8]));

    // After four tables' worth of allocations the allocation pointer is back where it was
    // when the snoop was staged, and the full table then looks exactly like one of older
    // entries. Every entry holds the snoop's line. The writebacks have one beat because a
    // full table takes no second beat from the ring.
    peer.far_hold[WRITEBACK] = 1;
    for (int i = 0; i < HAZARD_ENTRIES; i++)
      writeback = send_tx(WRITEBACK, 1, snoop.line);
    released = edge_number;
    while (writeback.done < writeback.beats && edge_number - released < 800)
      @(tick_done);
    if (ring.writebacks_started - started != 4 * HAZARD_ENTRIES || writeback.done < writeback.beats)
      fail($sformatf("bench: %0d of %0d writebacks sent behind the stalled snoop",
                     ring.writebacks_started - started, 4 * HAZARD_ENTRIES));
    apb_read(ADDRESS_STATUS, value);
    if (value[13:8] != HAZARD_ENTRIES)
      fail($sformatf("STATUS shows %0d hazard entries in use, expected %0d", value[13:8], HAZARD_ENTRIES));
    if (snoop.done > 0)
      fail("the snoop left without link credit");

    // The credit returns when the first filler leaves the far buffer. The snoop must be on
    // the link within 18 core cycles of that flit, which is two flit cycles to receive and
    // check it, the transmit path's 10 core cycles and two flit cycles of port sampling.
    apb_write(ADDRESS_HAZARD_HOLD_COUNT, 0);
    credit_before = 7'(peer.delivered[SNOOP]);
    peer.far_hold[SNOOP] = 0;
    released = edge_number;
    credit_edge = -1;
    while (snoop.done == 0 && edge_number - released < 400) begin
      @(tick_done);
      if (credit_edge < 0 && flit_rx_valid === 1'b1 && credit_field(flit_rx_data, SNOOP) != credit_before)
        credit_edge = edge_number;
    end
    if (snoop.done == 0)
      fail("a snoop stalled on link credit was held by younger writebacks once its credit returned");
    else if (credit_edge < 0)
      fail("bench: the snoop left before any snoop credit was returned");
    else if (edge_number - credit_edge > 18)
      fail($sformatf("the snoop left %0d core cycles after its link credit returned", edge_number - credit_edge));
    else
      note($sformatf("snoop left %0d core cycles after its link credit returned", edge_number - credit_edge));
    released = edge_number;
    while (snoop.far_first < 0 && edge_number - released < 400)
      @(tick_done);
    if (snoop.far_first < 0 || snoop.far_first > filler.far_last + 2)
      fail($sformatf("the snoop reached the far ring at edge %0d, the last filler snoop at edge %0d",
                     snoop.far_first, filler.far_last));
    expect_read(ADDRESS_HAZARD_HOLD_COUNT, 0, "hold cycles for a snoop with only younger writebacks");
    if (writeback.far_first >= 0)
      fail("bench: the far writeback ring was not held");
    peer.far_hold[WRITEBACK] = 0;
    settle(2000);
  endtask

  // The flit offered at the edge at which the link left up, after the traffic has drained. A
  // peer that is still up takes it and delivers its beat. Otherwise the beat is lost with the
  // replay buffer.
  function automatic void check_down_offer(bit ready, bit peer_up, string what);
    Message m;
    int b;
    if (down_offer_edge < 0 || !down_offer_valid) begin
      fail($sformatf("bench: %s: no flit offered at edge %0d, where the link left up", what, block_down_edge));
      return;
    end
    if (down_offer_ready != ready) begin
      fail($sformatf("bench: %s: flit_tx_ready %0d at the edge where the link left up", what, down_offer_ready));
      return;
    end
    if (!down_offer_flit[320]) begin
      fail($sformatf("bench: %s: the flit offered where the link left up carries no beat", what));
      return;
    end
    m = score.lookup(down_offer_flit[319:256]);
    b = tag_beat(down_offer_flit[319:256]);
    if (m == null) begin
      fail($sformatf("%s: the flit offered where the link left up carries an unknown beat", what));
      return;
    end
    note($sformatf("%s: link left up at edge %0d with %s beat %0d offered, flit_tx_ready %0d",
                   what, down_offer_edge, m.name(), b, ready));
    if (ready && peer_up) begin
      if (!down_offer_accepted)
        fail($sformatf("%s: the peer did not accept the flit taken at the edge where the link left up", what));
      if ((b == 0 ? m.far_first : m.far_last) < 0)
        fail($sformatf("%s: %s beat %0d, taken at the edge where the link left up, did not reach the far ring",
                       what, m.name(), b));
    end else if ((b == 0 ? m.far_first : m.far_last) >= 0) begin
      fail($sformatf("%s: %s beat %0d, offered where the link left up, reached the far ring", what, m.name(), b));
    end
  endfunction

  // The edge of the first logged peer flit whose beat never reached ring_out, -1 if all did. No
  // beat of a later one may have arrived.
  function automatic int first_drop(string what);
    int first;
    first = -1;
    foreach (drop_log_edges[i]) begin
      Message m;
      m = score.lookup(drop_log_headers[i]);
      if (m == null)
        continue;
      if (m.near_first < 0 && first < 0)
        first = drop_log_edges[i];
      else if (m.near_first >= 0 && first >= 0)
        fail($sformatf("%s: the peer flit sampled at edge %0d was used after the one at edge %0d was dropped",
                       what, drop_log_edges[i], first));
    end
    return first;
  endfunction

  function automatic bit port_offered(int e);
    foreach (port_log_edges[i])
      if (port_log_edges[i] == e)
        return port_log_valid[i];
    return 0;
  endfunction

  function automatic bit drop_logged(int e);
    foreach (drop_log_edges[i])
      if (drop_log_edges[i] == e)
        return 1;
    return 0;
  endfunction

  // A stream of one-beat peer messages in every channel, logged once the peer has sent a few.
  task automatic start_drop_log(int per_channel);
    int sent;
    sent = peer.flits_sent;
    for (int c = 0; c < 4; c++)
      repeat (per_channel) void'(send_rx(c, 1));
    while (peer.flits_sent < sent + 6)
      @(tick_done);
    drop_log_edges.delete();
    drop_log_headers.delete();
    port_log_edges.delete();
    port_log_valid.delete();
    bad_count_edge = -1;
    drop_log_armed = 1;
  endtask

  // LINK RESETS
  task automatic test_link_reset();
    int drop;
    int fall;
    int high;
    Message held [4];
    Message waiting [$];
    Message writeback_sent;
    Message snoop_sent;
    Message writeback_x;
    Message snoop_x;
    Message request;
    bit [31:0] value;
    bit channel_seen [4];
    int channel;
    int count;
    int errors_before;
    int words_before;
    int epochs;
    int near_errors;
    int naks_sent;
    int naks_received;
    int gaps;
    int dropped;
    int replays;
    int beats;
    power_on(6, 0);
    cycles(50);

    // peer restart while the block's receive buffers hold beats and messages are cut
    for (int c = 0; c < 4; c++) begin
      ring.hold_returns[c] = 1;
      peer.hold_after_first[c] = 1;
      repeat (10) void'(send_rx(c, 1));
      held[c] = send_rx(c, 2);
    end
    count = edge_number;
    while (!(held[0].sent == 1 && held[1].sent == 1 && held[2].sent == 1 && held[3].sent == 1
             && held[0].acked[0] && held[1].acked[0] && held[2].acked[0] && held[3].acked[0]) && edge_number - count < 800)
      @(tick_done);
    if (edge_number - count >= 800)
      fail("bench: the block did not acknowledge the first beats");
    errors_before = score.near_error_beats;
    words_before = block_words.size();
    epochs = block_epochs;
    peer.restart();
    cycles(120);
    if (block_words.size() > words_before + 0 && block_words[block_words.size() - 1][31:28] != LINK_REQ)
      fail("block answered the link request before delivering its receive buffers");
    for (int c = 0; c < 4; c++)
      ring.hold_returns[c] = 0;
    wait_epoch(epochs, 800);
    if (score.near_error_beats - errors_before != 4)
      fail($sformatf("%0d error beats closed the four cut messages", score.near_error_beats - errors_before));
    for (int c = 0; c < 4; c++)
      peer.hold_after_first[c] = 0;
    traffic(1, 1);
    cycles(300);
    traffic(0, 0);
    settle(1500);

    // peer restart while writebacks wait unsent with a snoop to one of them held behind
    cycles(100);
    peer.far_hold[WRITEBACK] = 1;
    writeback_sent = send_tx(WRITEBACK, 2, 40'h00_2000_0010);
    cycles(60);
    snoop_sent = send_tx(SNOOP, 1, 40'h00_2000_0010);
    cycles(60);
    ready_forced_low = 1;
    cycles(40);
    void'(send_tx_random(REQUEST, 1));
    request = send_tx_random(REQUEST, 1);
    wait_sent(request, 100);
    cycles(4);
    writeback_x = send_tx(WRITEBACK, 2, 40'h00_2000_0020);
    wait_sent(writeback_x, 100);
    void'(send_tx(WRITEBACK, 1, 40'h00_2000_0030));
    snoop_x = send_tx(SNOOP, 1, 40'h00_2000_0020);
    void'(send_tx(SNOOP, 1, 40'h00_2000_0040));
    cycles(60);
    epochs = block_epochs;
    peer.restart();
    while (peer.state != LINK_CLEARING)
      @(tick_done);
    peer.far_hold[WRITEBACK] = 0;
    while (peer.state == LINK_CLEARING)
      @(tick_done);
    peer.far_hold[WRITEBACK] = 1;
    wait_epoch(epochs, 800);
    ready_forced_low = 0;
    cycles(300);
    if (snoop_sent.far_first < 0)
      fail("a snoop stayed held by a writeback that the link reset had already sent");
    if (snoop_x.far_first >= 0)
      fail("a snoop overtook its unsent writeback across the link reset");
    if (writeback_x.done != 2)
      fail("the unsent writeback was not sent after the link reset");
    peer.far_hold[WRITEBACK] = 0;
    settle(1500);
    if (snoop_x.far_first <= writeback_x.far_last)
      fail("the snoop reached the far ring before its writeback");

    // peer restart between the beats of a writeback: the second beat is dropped from staging
    cycles(60);
    writeback_x = send_tx(WRITEBACK, 2, 40'h00_2000_0050);
    while (writeback_x.sent < 1)
      @(tick_done);
    ring.pause[WRITEBACK] = 1;
    count = edge_number;
    while (writeback_x.done < 1 && edge_number - count < 200)
      @(tick_done);
    if (writeback_x.done < 1)
      fail("bench: the first beat of the writeback did not reach the peer");
    ready_forced_low = 1;
    repeat (3) request = send_tx_random(REQUEST, 1);
    wait_sent(request, 100);
    cycles(10);
    ring.pause[WRITEBACK] = 0;
    wait_sent(writeback_x, 100);
    snoop_x = send_tx(SNOOP, 1, 40'h00_2000_0050);
    cycles(20);
    epochs = block_epochs;
    peer.restart();
    wait_epoch(epochs, 800);
    ready_forced_low = 0;
    settle(1500);
    if (snoop_x.far_first < 0)
      fail("a snoop stayed held by a writeback whose last beat the link reset dropped");

    // out-of-window ack: the block reports the error and restarts the link
    cycles(60);
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
    errors_before = peer.link_errors_seen;
    epochs = block_epochs;
    peer.bad_ack_request = 1;
    wait_epoch(epochs, 1000);
    if (peer.link_errors_seen != errors_before + 1 || peer.last_error_code != 1)
      fail($sformatf("expected one LINK_ERROR with code 1, saw %0d, last code %0d",
                     peer.link_errors_seen - errors_before, peer.last_error_code));
    else if (peer.last_request_edge <= peer.last_error_edge)
      fail("LINK_ERROR did not come before the block's LINK_REQ");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 1, "protocol errors");

    // out-of-window writeback credit, the same
    cycles(60);
    errors_before = peer.link_errors_seen;
    epochs = block_epochs;
    peer.bad_credit_request = 1 + WRITEBACK;
    wait_epoch(epochs, 1000);
    if (peer.link_errors_seen != errors_before + 1 || peer.last_error_code != 1)
      fail($sformatf("expected one LINK_ERROR with code 1, saw %0d, last code %0d",
                     peer.link_errors_seen - errors_before, peer.last_error_code));
    else if (peer.last_request_edge <= peer.last_error_edge)
      fail("LINK_ERROR did not come before the block's LINK_REQ");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 2, "protocol errors");

    // a link word with a depth other than 64 is a protocol error, also while clearing
    cycles(60);
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
    for (int c = 0; c < 4; c++) begin
      ring.hold_returns[c] = 1;
      repeat (12) void'(send_rx(c, 1));
    end
    count = edge_number;
    while (!peer.quiet() && edge_number - count < 800)
      @(tick_done);
    while (peer.pending_message[0].size() + peer.pending_message[1].size() + peer.pending_message[2].size()
           + peer.pending_message[3].size() > 0 && edge_number - count < 800)
      @(tick_done);
    errors_before = peer.link_errors_seen;
    epochs = block_epochs;
    sideband_inject_word = sideband_word(LINK_ACK, 8'd32);
    sideband_inject = 1;
    cycles(80);
    if (peer.link_errors_seen != errors_before + 1 || peer.last_error_code != 2)
      fail($sformatf("expected one LINK_ERROR with code 2 for a depth of 32, saw %0d, last code %0d",
                     peer.link_errors_seen - errors_before, peer.last_error_code));
    sideband_inject_word = sideband_word(LINK_REQ, 8'd128);
    sideband_inject = 1;
    cycles(80);
    for (int c = 0; c < 4; c++)
      ring.hold_returns[c] = 0;
    wait_epoch(epochs, 1500);
    if (peer.last_error_code != 2)
      fail($sformatf("LINK_ERROR code %0d for a wrong depth, expected 2", peer.last_error_code));
    else if (peer.last_request_edge <= peer.last_error_edge)
      fail("LINK_ERROR did not come before the block's LINK_REQ");
    settle(1500);

    // and while the block waits in down for the acknowledgement of its answer
    errors_before = peer.link_errors_seen;
    epochs = block_epochs;
    sideband_inject_word = sideband_word(LINK_ACK, 8'd16);
    inject_when_down = 1;
    sideband_inject = 1;
    peer.restart();
    wait_epoch(epochs, 1500);
    inject_when_down = 0;
    if (sideband_inject)
      fail("bench: the block was never seen waiting for an acknowledgement");
    if (peer.link_errors_seen != errors_before + 1 || peer.last_error_code != 2)
      fail($sformatf("expected one LINK_ERROR with code 2 for a depth of 16, saw %0d, last code %0d",
                     peer.link_errors_seen - errors_before, peer.last_error_code));
    else if (peer.last_request_edge <= peer.last_error_edge)
      fail("LINK_ERROR did not come before the block's LINK_REQ");
    settle(1500);
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 3, "link words with a wrong depth");
    traffic(1, 1);
    cycles(200);

    // link_enable clear takes the link down and keeps it down
    apb_write(ADDRESS_CONTROL, 0);
    cycles(40);
    flits_forbidden = 1;
    cycles(300);
    apb_read(ADDRESS_STATUS, value);
    if (value[1:0] != 2'd0 && value[1:0] != 2'd1)
      fail($sformatf("STATUS link state %0d with link_enable clear, expected down or clearing", value[1:0]));
    flits_forbidden = 0;
    epochs = block_epochs;
    apb_write(ADDRESS_CONTROL, 1);
    wait_epoch(epochs, 1200);
    cycles(200);
    traffic(0, 0);
    settle(2500);

    // LINK_ACK while up is ignored, LINK_REQ_ACK while up restarts the link
    words_before = block_words.size();
    epochs = block_epochs;
    sideband_inject_word = sideband_word(LINK_ACK, 8'd64) | 32'h0ABC_DE00;
    sideband_inject = 1;
    cycles(120);
    if (block_words.size() != words_before || block_epochs != epochs)
      fail("block answered a LINK_ACK received while up");
    traffic(1, 1);
    sideband_inject_word = sideband_word(LINK_REQ_ACK, 8'd64);
    sideband_inject = 1;
    cycles(20);
    wait_epoch(epochs, 1200);
    cycles(200);
    traffic(0, 0);
    settle(2500);
    expect_read(ADDRESS_LINK_RESET_COUNT, 10, "link restarts");

    // the peer's LINK_REQ sampled at a flit edge at which the adapter takes a flit, then at one
    // at which it holds flit_tx_ready low; the peer is down by then
    for (int ready = 1; ready >= 0; ready--) begin
      traffic(1, 1);
      cycles(150);
      epochs = block_epochs;
      down_ready_forced = 1;
      down_ready_value = ready[0];
      peer.restart();
      wait_epoch(epochs, 1200);
      down_ready_forced = 0;
      traffic(0, 0);
      settle(2500);
      check_down_offer(ready[0], 0, "peer LINK_REQ");
    end

    // an ack count out of window, with the peer still up when the flit taken at the edge where
    // the link leaves up reaches it; then with flit_tx_ready held low from the bad flit on
    for (int ready = 1; ready >= 0; ready--) begin
      traffic(1, 1);
      cycles(150);
      epochs = block_epochs;
      errors_before = peer.link_errors_seen;
      peer.bad_ack_request = 1;
      while (peer.bad_ack_request)
        @(tick_done);
      ready_forced_low = !ready[0];
      count = edge_number;
      while (block_up && edge_number - count < 100)
        @(tick_done);
      ready_forced_low = 0;
      wait_epoch(epochs, 1200);
      traffic(0, 0);
      settle(2500);
      if (peer.link_errors_seen != errors_before + 1 || peer.last_error_code != 1)
        fail($sformatf("expected one LINK_ERROR with code 1, saw %0d, last code %0d",
                       peer.link_errors_seen - errors_before, peer.last_error_code));
      check_down_offer(ready[0], 1, "ack out of window");
    end

    // link_enable cleared in mid-traffic, with beats in the receive buffers and a message cut
    // in every channel: the block still delivers them to its ring and closes the cut messages
    // with error beats, and offers nothing on the flit or sideband port until it is set again
    apb_write(ADDRESS_CRC_ERROR_COUNT, 0);
    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
    traffic(1, 0);
    for (int c = 0; c < 4; c++) begin
      ring.hold_returns[c] = 1;
      peer.hold_after_first[c] = 1;
      repeat (6) void'(send_rx(c, 1));
      held[c] = send_rx(c, 2);
    end
    count = edge_number;
    while (!(held[0].acked[0] && held[1].acked[0] && held[2].acked[0] && held[3].acked[0]) && edge_number - count < 800)
      @(tick_done);
    if (edge_number - count >= 800)
      fail("bench: the block did not acknowledge the first beats");
    while (flit_tx_valid !== 1'b1)
      @(tick_done);
    near_errors = score.near_error_beats;
    words_before = block_words.size();
    epochs = block_epochs;
    apb_write(ADDRESS_CONTROL, 0);
    cycles(4);
    flits_forbidden = 1;
    for (int c = 0; c < 4; c++)
      ring.hold_returns[c] = 0;
    count = edge_number;
    while (score.near_error_beats < near_errors + 4 && edge_number - count < 800)
      @(tick_done);
    cycles(100);
    if (score.near_error_beats != near_errors + 4)
      fail($sformatf("%0d error beats closed the four messages cut when link_enable was cleared",
                     score.near_error_beats - near_errors));
    for (int c = 0; c < 4; c++)
      if (held[c].near_first < 0)
        fail($sformatf("the first beat of %s stayed in the receive buffer with link_enable clear", held[c].name()));
    apb_read(ADDRESS_STATUS, value);
    if (value[1:0] != 2'd0)
      fail($sformatf("STATUS link state %0d after clearing with link_enable clear, expected down", value[1:0]));
    if (block_words.size() != words_before)
      fail($sformatf("block sent %s with link_enable clear", word_name(block_words[words_before])));
    flits_forbidden = 0;
    apb_write(ADDRESS_CONTROL, 1);
    wait_epoch(epochs, 1200);
    for (int c = 0; c < 4; c++)
      peer.hold_after_first[c] = 0;
    cycles(200);
    traffic(0, 0);
    settle(2500);
    expect_read(ADDRESS_CRC_ERROR_COUNT, 0, "peer flits dropped with link_enable clear");
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, "peer flits dropped with link_enable clear");

    // stale LINK_ACK after a core reset, then a peer that starts over
    peer.scripted = 1;
    words_before = block_words.size();
    request_reset(24, 0, 6);
    wait_reset_done();
    count = edge_number;
    while (!(block_words.size() > words_before && peer.state == LINK_DOWN) && edge_number - count < 400)
      @(tick_done);
    if (block_words.size() == words_before || block_words[words_before][31:28] != LINK_REQ)
      fail("block sent no LINK_REQ after its core reset");
    else if (peer.state != LINK_DOWN)
      fail("bench: the peer did not clear after the block's LINK_REQ");
    for (int c = 0; c < 4; c++)
      void'(send_tx_random(c, 1));
    words_before = block_words.size();
    peer.script.push_back(sideband_word(LINK_ACK, 8'd64));
    while (peer.script.size() > 0)
      expect_no_flits(1, "before any acknowledgement");
    expect_no_flits(48, "after a LINK_ACK, without having sent an acknowledgement");
    if (block_words.size() != words_before)
      fail($sformatf("block answered a LINK_ACK received in down with %s", word_name(block_words[words_before])));

    peer.script.push_back(sideband_word(LINK_REQ, 8'd64));
    while (peer.script.size() > 0)
      expect_no_flits(1, "after a LINK_ACK, without having sent an acknowledgement");
    count = edge_number;
    while (block_words.size() == words_before && edge_number - count < 40)
      expect_no_flits(1, "before answering the peer's new LINK_REQ");
    if (block_words.size() == words_before)
      fail("block did not answer a LINK_REQ that followed a LINK_ACK");
    else if (block_words[words_before][31:28] != LINK_REQ_ACK)
      fail($sformatf("block answered a LINK_REQ that followed a LINK_ACK with %s, expected LINK_REQ_ACK",
                     word_name(block_words[words_before])));
    expect_no_flits(48, "before the peer acknowledged its LINK_REQ_ACK");

    epochs = block_epochs;
    peer.script.push_back(sideband_word(LINK_ACK, 8'd64));
    while (peer.script.size() > 0)
      expect_no_flits(1, "before the peer acknowledged its LINK_REQ_ACK");
    peer.end_script();
    wait_epoch(epochs, 200);
    for (int c = 0; c < 4; c++)
      channel_seen[c] = 0;
    count = edge_number;
    while (!(channel_seen[0] && channel_seen[1] && channel_seen[2] && channel_seen[3]) && edge_number - count < 400) begin
      @(tick_done);
      if (flit_tx_valid === 1'b1 && flit_tx_data[320]) begin
        channel = int'(flit_tx_data[322:321]);
        if (!channel_seen[channel] && flit_tx_data[330:324] != 0)
          fail($sformatf("first flit of channel %0d after the exchange has sequence %0d", channel, flit_tx_data[330:324]));
        channel_seen[channel] = 1;
      end
    end
    if (!(channel_seen[0] && channel_seen[1] && channel_seen[2] && channel_seen[3]))
      fail("block did not send its staged messages after the exchange");
    for (int c = 0; c < 4; c++)
      void'(send_rx(c, 1));
    settle(1500);
    expect_read(ADDRESS_LINK_RESET_COUNT, 1, "link restarts after a stale LINK_ACK");

    // PEER COMPLETES THE EXCHANGE WITH TRAFFIC WAITING
    // Two messages of two beats wait on every channel in each direction while the link
    // restarts. The peer's first flit is sampled with its LINK_ACK, the earliest edge that
    // adapter ordering allows, and the block must take it as the first flit of the new link.
    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
    apb_write(ADDRESS_REPLAY_COUNT, 0);
    naks_sent = peer.naks_sent;
    naks_received = peer.naks_received;
    gaps = peer.gaps;
    dropped = peer.dropped_down;
    replays = peer.replays;
    epochs = block_epochs;
    peer.restart();
    while (block_up)
      @(tick_done);
    first_flit_armed = 1;
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < 2; i++) begin
        waiting.push_back(send_tx_random(c, 2));
        waiting.push_back(send_rx(c, 2));
      end
    wait_epoch(epochs, 800);
    settle(1500);

    beats = 0;
    foreach (waiting[i]) begin
      beats += waiting[i].beats;
      if (waiting[i].far_last < 0 && waiting[i].near_last < 0)
        fail($sformatf("%s, waiting while the peer completed the exchange, was not delivered", waiting[i].name()));
    end
    if (first_flit_edge != peer_word_edges[LINK_ACK])
      fail($sformatf("bench: the peer's first flit was sampled at edge %0d, its LINK_ACK at edge %0d",
                     first_flit_edge, peer_word_edges[LINK_ACK]));
    if (peer.naks_received != naks_received)
      fail($sformatf("block sent %0d naks after the peer completed the exchange", peer.naks_received - naks_received));
    if (peer.naks_sent != naks_sent || peer.gaps != gaps || peer.dropped_down != dropped || peer.replays != replays)
      fail($sformatf("peer saw %0d gaps, dropped %0d block flits as down, sent %0d naks and made %0d replays",
                     peer.gaps - gaps, peer.dropped_down - dropped, peer.naks_sent - naks_sent, peer.replays - replays));
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, "a flit sampled with the LINK_ACK that completes the exchange");
    expect_read(ADDRESS_REPLAY_COUNT, 0, "a flit sampled with the LINK_ACK that completes the exchange");
    $display("summary: %0d beats waiting, peer LINK_ACK and first flit sampled at edge %0d, block up at edge %0d, %0d naks",
             beats, first_flit_edge, block_up_edge, (peer.naks_received - naks_received) + (peer.naks_sent - naks_sent));

    // DROPS FOR THE BLOCK'S OWN CAUSES
    // The receive side judges a flit at the end of its check cycle against link control's next
    // state. For a count out of window that state goes down at the second flit edge after the
    // flit that carries it, so the next flit is used and every flit from the one after is
    // dropped, while link_up falls at the following sideband edge.
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
    errors_before = peer.link_errors_seen;
    epochs = block_epochs;
    start_drop_log(8);
    peer.bad_ack_request = 1;
    while (block_up)
      @(tick_done);
    cycles(16);
    drop_log_armed = 0;
    wait_epoch(epochs, 1500);
    settle(2000);
    drop = first_drop("a count out of window");
    if (bad_count_edge < 0 || !drop_logged(bad_count_edge + 2) || !drop_logged(bad_count_edge + 4))
      fail("bench: the peer sent no beat in the two flit cycles after its count out of window");
    else if (drop != bad_count_edge + 4)
      fail($sformatf("a count out of window sampled at edge %0d: the receive side dropped from the flit sampled at edge %0d, expected %0d",
                     bad_count_edge, drop, bad_count_edge + 4));
    else if (block_down_edge <= drop || block_down_edge - drop > 4)
      fail($sformatf("a count out of window: drops from edge %0d, link_up fell at edge %0d", drop, block_down_edge));
    else
      $display("summary: count out of window sampled at edge %0d, drops from edge %0d, link_up fell at edge %0d",
               bad_count_edge, drop, block_down_edge);
    if (peer.link_errors_seen != errors_before + 1 || peer.last_error_code != 1)
      fail($sformatf("expected one LINK_ERROR with code 1, saw %0d, last code %0d",
                     peer.link_errors_seen - errors_before, peer.last_error_code));
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 1, "a count out of window in a stream of flits");
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, "a count out of window in a stream of flits");
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);

    // For link_enable the next state goes down at the edge at which the register's new value
    // takes effect, so the drops start at most one sideband cycle before link_up falls and no
    // later than the flit edge before it. link_up falls where flit_tx_valid stays low, which
    // needs a flit on the port in every flit cycle before.
    epochs = block_epochs;
    traffic(1, 0);
    cycles(100);
    start_drop_log(16);
    apb_write(ADDRESS_CONTROL, 0);
    cycles(24);
    drop_log_armed = 0;
    traffic(0, 0);
    fall = -1;
    high = -1;
    foreach (port_log_edges[i])
      if (port_log_valid[i])
        high = port_log_edges[i];
    for (int e = high + 1; fall < 0 && high >= 0; e++)
      if ((e - align_edge) % 4 == 0)
        fall = e;
    flits_forbidden = 1;
    cycles(100);
    flits_forbidden = 0;
    apb_write(ADDRESS_CONTROL, 1);
    wait_epoch(epochs, 1500);
    settle(2500);
    drop = first_drop("link_enable cleared");
    if (fall < 0 || !port_offered(fall - 4) || !port_offered(fall - 2))
      fail($sformatf("bench: no flit on the port in the flit cycles before link_up fell with link_enable cleared (last at edge %0d)", high));
    else if (!drop_logged(fall - 6) || !drop_logged(fall - 4) || !drop_logged(fall - 2) || !drop_logged(fall))
      fail("bench: the peer sent no beat in every flit cycle before link_up fell with link_enable cleared");
    else if (drop != fall - 4 && drop != fall - 2)
      fail($sformatf("link_enable cleared: the receive side dropped from the flit sampled at edge %0d, link_up fell at edge %0d",
                     drop, fall));
    else
      $display("summary: link_enable cleared, drops from edge %0d, link_up fell at edge %0d", drop, fall);
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "link_enable cleared in a stream of flits");
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, "link_enable cleared in a stream of flits");
  endtask

  // REGISTERS
  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] unused [8];
    Message writeback;
    Message snoop;
    int mark;
    int gap;
    int gaps_before;
    int epochs;
    int words_before;
    power_on(7, 0);
    cycles(100);

    expect_read(ADDRESS_ID, 32'h5649_0001, "reset value");
    expect_read(ADDRESS_CONTROL, 32'h1, "reset value");
    expect_read(ADDRESS_STATUS, 32'h3, "link up and idle");
    expect_read(ADDRESS_REPLAY_TIMEOUT, 32'h100, "reset value");
    expect_read(ADDRESS_IDLE_ACK_INTERVAL, 32'h20, "reset value");
    expect_read(ADDRESS_CRC_ERROR_COUNT, 0, "reset value");
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, "reset value");
    expect_read(ADDRESS_REPLAY_COUNT, 0, "reset value");
    expect_read(ADDRESS_LINK_RESET_COUNT, 1, "one link start");
    expect_read(ADDRESS_HAZARD_HOLD_COUNT, 0, "reset value");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "reset value");

    // widths
    apb_write(ADDRESS_REPLAY_TIMEOUT, 32'hFFFF_FFFF);
    expect_read(ADDRESS_REPLAY_TIMEOUT, 32'h0000_0FFF, "unused bits read zero");
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 32'hFFFF_FFFF);
    expect_read(ADDRESS_IDLE_ACK_INTERVAL, 32'h0000_00FF, "unused bits read zero");
    apb_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    expect_read(ADDRESS_CONTROL, 32'h0000_0001, "unused bits read zero");
    apb_write(ADDRESS_REPLAY_TIMEOUT, 40);
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 12);
    expect_read(ADDRESS_REPLAY_TIMEOUT, 40, "written value");
    expect_read(ADDRESS_IDLE_ACK_INTERVAL, 12, "written value");

    // unused addresses and read-only registers
    unused[0] = 12'h014;
    unused[1] = 12'h018;
    unused[2] = 12'h01C;
    unused[3] = 12'h038;
    unused[4] = 12'h03C;
    unused[5] = 12'h100;
    unused[6] = 12'h7FC;
    unused[7] = 12'hFFC;
    for (int i = 0; i < 8; i++) begin
      expect_error(0, unused[i], 0, "unused address");
      expect_error(1, unused[i], 32'h5A5A_5A5A, "unused address");
    end
    expect_error(1, ADDRESS_ID, 32'h0, "read-only register");
    expect_error(1, ADDRESS_STATUS, 32'hFFFF_FFFF, "read-only register");
    expect_read(ADDRESS_ID, 32'h5649_0001, "ID after a refused write");
    expect_read(ADDRESS_STATUS, 32'h3, "STATUS after a refused write");
    expect_read(ADDRESS_REPLAY_TIMEOUT, 40, "after accesses to unused addresses");

    // idle ack-only flits follow IDLE_ACK_INTERVAL
    cycles(300);
    if (block_ack_only_edges.size() < 5)
      fail($sformatf("only %0d ack-only flits from the block in the whole test, none while idle with IDLE_ACK_INTERVAL 12",
                     block_ack_only_edges.size()));
    else for (int i = block_ack_only_edges.size() - 4; i < block_ack_only_edges.size(); i++) begin
      gap = block_ack_only_edges[i] - block_ack_only_edges[i - 1];
      if (gap < 2 * 12 || gap > 2 * 14)
        fail($sformatf("idle ack-only flits %0d core cycles apart with IDLE_ACK_INTERVAL 12", gap));
    end

    // a replay by timeout follows REPLAY_TIMEOUT and is counted once
    apb_write(ADDRESS_REPLAY_COUNT, 0);
    mark = edge_number;
    block_drop_sequenced[RESPONSE] = 1;
    void'(send_tx_random(RESPONSE, 1));
    settle(600);
    gap = replay_gap(RESPONSE, mark);
    if (gap < 2 * 40 || gap > 2 * 40 + 16)
      fail($sformatf("replay by timeout came %0d core cycles after the flit, REPLAY_TIMEOUT is 40 flit cycles", gap));
    expect_read(ADDRESS_REPLAY_COUNT, 1, "one replay by timeout");
    apb_write(ADDRESS_REPLAY_COUNT, 32'h0000_0005);
    expect_read(ADDRESS_REPLAY_COUNT, 0, "cleared by a write");

    // CRC_ERROR_COUNT
    peer_corrupt_next = 3;
    cycles(120);
    expect_read(ADDRESS_CRC_ERROR_COUNT, 3, "three damaged flits");
    apb_write(ADDRESS_CRC_ERROR_COUNT, 32'h0000_FFFF);
    expect_read(ADDRESS_CRC_ERROR_COUNT, 0, "cleared by a write");

    // SEQUENCE_ERROR_COUNT
    gaps_before = mirror_gaps;
    peer_drop_skip[SNOOP] = 1;
    peer_drop_sequenced[SNOOP] = 1;
    repeat (6) void'(send_rx(SNOOP, 1));
    settle(600);
    if (mirror_gaps == gaps_before)
      fail("bench: the lost flit left no gap");
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, mirror_gaps - gaps_before, "flits after a lost one");
    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 32'h1234);
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, "cleared by a write");

    // HAZARD_HOLD_COUNT and the hazard entries in STATUS
    peer.far_hold[WRITEBACK] = 1;
    writeback = send_tx(WRITEBACK, 2, 40'h00_3000_0000);
    cycles(50);
    snoop = send_tx(SNOOP, 1, 40'h00_3000_0000);
    cycles(150);
    expect_read(ADDRESS_STATUS, 32'h0000_0103, "one hazard entry in use");
    apb_read(ADDRESS_HAZARD_HOLD_COUNT, value);
    if (value < 140 || value > edge_number - snoop.ring_edge[0])
      fail($sformatf("HAZARD_HOLD_COUNT %0d for a snoop held about %0d core cycles", value, edge_number - snoop.ring_edge[0]));
    peer.far_hold[WRITEBACK] = 0;
    settle(600);
    cycles(60);
    apb_write(ADDRESS_HAZARD_HOLD_COUNT, 32'hFFFF);
    expect_read(ADDRESS_HAZARD_HOLD_COUNT, 0, "cleared by a write");
    expect_read(ADDRESS_STATUS, 32'h3, "no hazard entry left");

    // LINK_RESET_COUNT clears
    apb_write(ADDRESS_LINK_RESET_COUNT, 0);
    expect_read(ADDRESS_LINK_RESET_COUNT, 0, "cleared by a write");

    // sideband words of unknown types are ignored and counted as protocol errors
    epochs = block_epochs;
    words_before = block_words.size();
    for (int kind = 0; kind < 16; kind++) begin
      if (kind >= LINK_REQ && kind <= LINK_ERROR)
        continue;
      sideband_inject_word = sideband_word(4'(kind), 8'd64);
      sideband_inject_word[27:8] = 20'(next_random());
      sideband_inject = 1;
      while (sideband_inject)
        @(tick_done);
    end
    cycles(60);
    if (block_epochs != epochs || block_words.size() != words_before)
      fail("block answered a sideband word of an unknown type or left the link");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 12, "unknown sideband types");
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 32'h1);
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "cleared by a write");
    wait_up(800);
    traffic(1, 1);
    cycles(200);
    traffic(0, 0);
  endtask

  // BENCH ADAPTER WITH LATENCY
  function automatic bit peer_in_reset(int e);
    return e >= peer_reset_first && e <= peer_reset_last;
  endfunction

  // The peer's core reset covers the next length core edges.
  function automatic void peer_core_reset(int length);
    peer.core_reset();
    peer_reset_first = edge_number + 1;
    peer_reset_last = edge_number + length;
    note($sformatf("peer core reset from edge %0d to edge %0d (%0d core cycles)", peer_reset_first, peer_reset_last, length));
  endfunction

  // A block flit taken at edge n + 1: held while the link it belongs to ends, else delivered
  // at once, or lost if the peer is in reset.
  function automatic void deliver_to_peer(bit [511:0] flit, bit damaged, int n);
    if (hold_up || held_up.size() > 0) begin
      if (!hold_up)
        fail("bench: a block flit taken after the sideband word that ends the held flits");
      held_up.push_back(flit);
      held_up_take.push_back(n + 1);
      note($sformatf("adapter holds block flit %s", flit[320] ? $sformatf("channel %0d sequence %0d", flit[322:321], flit[330:324]) : "ack-only"));
      return;
    end
    if (adapter_model && peer_in_reset(n + 1)) begin
      peer_flits_lost++;
      return;
    end
    peer.receive_flit(flit, damaged);
  endfunction

  // A block word taken by the adapter at edge taken reaches the peer sb_latency later. The
  // held flits launched before it (taken at or before its launch edge, four edges earlier)
  // reach the peer just ahead of it, and the first word that has any ends the hold.
  function automatic void adapter_take_word(bit [31:0] word, int taken);
    int ahead;
    up_words.push_back(word);
    up_due.push_back(taken + sb_latency);
    last_up_taken = word;
    last_up_taken_edge = taken;
    if (word[31:28] == LINK_REQ)
      request_taken_edge = taken;
    ahead = 0;
    while (held_up_assigned + ahead < held_up.size() && held_up_take[held_up_assigned + ahead] <= taken - 4)
      ahead++;
    held_up_assigned += ahead;
    up_ahead.push_back(ahead);
    if (hold_up && ahead > 0) begin
      hold_up = 0;
      note($sformatf("adapter: %0d held block flits go just ahead of %s", ahead, word_name(word)));
    end
  endfunction

  // Peer flits for the block: held ones are released so that the last of them is sampled
  // release_offset edges after the peer word sent after them (-2 is one flit edge ahead).
  function automatic void adapter_flit(int n, inout bit valid, inout bit [511:0] flit);
    if (valid && (hold_down || held_down.size() > 0)) begin
      held_down.push_back(flit);
      note($sformatf("adapter holds peer flit %s", flit[320] ? $sformatf("channel %0d sequence %0d", flit[322:321], flit[330:324]) : "ack-only"));
      valid = 0;
    end
    if (held_down.size() > 0 && release_due >= 0
        && n + 2 >= release_due + release_offset - 2 * (held_down.size() - 1)) begin
      flit = held_down.pop_front();
      valid = 1;
      held_down_delivered++;
      held_down_edge = n + 2;
      held_for_edge = release_due;
      note($sformatf("adapter delivers the held peer flit for edge %0d, the word after it at edge %0d", n + 2, release_due));
      if (held_down.size() == 0)
        release_due = -1;
    end else if (timed_edges.size() > 0 && timed_edges[0] <= n + 2) begin
      if (valid || timed_edges[0] < n + 2)
        fail($sformatf("bench: the flit planned for edge %0d could not be delivered then", timed_edges[0]));
      flit = timed_flits.pop_front();
      void'(timed_edges.pop_front());
      valid = 1;
      inject_edge = n + 2;
      injected_edges.push_back(n + 2);
      note($sformatf("bench delivers a flit of an earlier link for edge %0d as planned: channel %0d sequence %0d",
                     n + 2, flit[322:321], flit[330:324]));
    end else if (!valid && inject_flits.size() > 0) begin
      flit = inject_flits.pop_front();
      valid = 1;
      inject_edge = n + 2;
      injected_edges.push_back(n + 2);
      note($sformatf("bench delivers a flit of an earlier link for edge %0d: channel %0d sequence %0d", n + 2, flit[322:321], flit[330:324]));
    end
  endfunction

  // Words for the peer, the peer's sideband clock, and words lost at the block's port.
  function automatic void adapter_tick(int n);
    while (up_due.size() > 0 && up_due[0] <= n + 1) begin
      bit [31:0] word;
      int ahead;
      word = up_words.pop_front();
      void'(up_due.pop_front());
      ahead = up_ahead.pop_front();
      held_up_assigned -= ahead;
      if (peer_in_reset(n + 1)) begin
        peer_words_lost++;
        peer_word_lost = word;
        peer_word_lost_edge = n + 1;
        peer_flits_lost += ahead;
        note($sformatf("%s reaches the peer at edge %0d, in its reset, and is lost", word_name(word), n + 1));
        repeat (ahead) begin
          void'(held_up.pop_front());
          void'(held_up_take.pop_front());
        end
      end else begin
        repeat (ahead) begin
          peer.receive_flit(held_up.pop_front(), 0);
          void'(held_up_take.pop_front());
          held_up_delivered++;
          held_up_edge = n + 1;
        end
        peer.sample_word(word, n + 1);
        while (!hold_up && held_up_assigned == 0 && held_up.size() > 0) begin
          peer.receive_flit(held_up.pop_front(), 0);
          void'(held_up_take.pop_front());
        end
      end
    end

    if ((n - align_edge) % 4 == 0 && !peer_in_reset(n)) begin
      bit [32:0] word;
      word = peer.sideband_cycle();
      if (sideband_inject && !word[32] && (!inject_when_down || (!block_up && block_sent_ack))) begin
        sideband_inject = 0;
        word = {1'b1, sideband_inject_word};
      end
      if (word[32]) begin
        note($sformatf("peer sends %s, due at the block at edge %0d", word_name(word[31:0]), n + 4 + sb_latency));
        down_words.push_back(word[31:0]);
        down_due.push_back(n + 4 + sb_latency);
        last_down_sent = word[31:0];
        last_down_sent_edge = n;
        if (inject_on_ack && (word[31:28] == LINK_ACK || word[31:28] == LINK_REQ_ACK)) begin
          timed_flits.push_back(ack_flit);
          timed_edges.push_back(n + 4 + sb_latency);
          inject_on_ack = 0;
        end
        if (held_down.size() > 0 && release_due < 0) begin
          release_due = n + 4 + sb_latency;
          hold_down = 0;
        end
      end
    end

    // The port is reset with the block, so a word is lost when core_rst_n is low at the edge
    // that would sample it.
    if (!reset_drive) begin
      while (down_due.size() > 0 && down_due[0] <= n + 1) begin
        block_words_lost++;
        block_word_lost = down_words.pop_front();
        block_word_lost_edge = down_due.pop_front();
        note($sformatf("%s reaches the block's port at edge %0d, in its core reset, and is lost",
                       word_name(block_word_lost), block_word_lost_edge));
      end
      if (down_driven_edge == n + 1) begin
        sb_rx_valid = 1'b0;
        down_driven_edge = -1;
      end
    end else if (down_driven_edge == n + 1 && down_words.size() > 0) begin
      bit [31:0] word;
      int due;
      word = down_words.pop_front();
      due = down_due.pop_front();
      down_driven_edge = -1;
      if (due == held_for_edge) begin
        held_word_edge = n + 1;
        held_word = word;
      end
      if (measured_round_trip < 0 && request_taken_edge >= 0 && word[31:28] == LINK_REQ_ACK)
        measured_round_trip = n + 1 - request_taken_edge;
      if (word[31:28] == LINK_ACK) begin
        acks_sampled++;
        ack_sampled_edge = n + 1;
      end
      note($sformatf("block samples %s at edge %0d", word_name(word), n + 1));
      block_word_sampled(word, n + 1);
    end
  endfunction

  // At the block's sideband edges: the next word that has arrived, taken off the queue when it
  // is sampled.
  function automatic void adapter_drive_word(int n);
    if (down_due.size() > 0 && down_due[0] <= n + 4) begin
      sb_rx_valid = 1'b1;
      sb_rx_data = down_words[0];
      down_driven_edge = n + 4;
    end else begin
      sb_rx_valid = 1'b0;
      sb_rx_data = next_random();
    end
  endfunction

  task automatic wait_until(int target);
    while (edge_number < target)
      @(tick_done);
  endtask

  task automatic wait_taken(bit [3:0] kind, int limit);
    int start;
    start = edge_number;
    while (!(last_up_taken_edge > start && last_up_taken[31:28] == kind) && edge_number - start < limit)
      @(tick_done);
    if (edge_number - start >= limit)
      fail($sformatf("bench: the adapter took no %s from the block within %0d core cycles",
                     word_name(sideband_word(kind, 8'd64)), limit));
  endtask

  task automatic wait_peer_sent(bit [3:0] kind, int limit);
    int start;
    start = edge_number;
    while (!(last_down_sent_edge > start && last_down_sent[31:28] == kind) && edge_number - start < limit)
      @(tick_done);
    if (edge_number - start >= limit)
      fail($sformatf("bench: the peer sent no %s within %0d core cycles", word_name(sideband_word(kind, 8'd64)), limit));
  endtask

  // A link of its own for the next case: restarted by the peer, with no flit sent on it yet.
  task automatic fresh_link();
    int epochs;
    settle(2000);
    epochs = block_epochs;
    peer.restart();
    wait_epoch(epochs, 1000);
    cycles(20);
  endtask

  task automatic traffic_drains(string what);
    traffic(1, 1);
    cycles(250);
    traffic(0, 0);
    settle(2000);
    if (score.tx_pending() > 0 || score.rx_pending() > 0)
      fail($sformatf("%s: traffic did not drain", what));
  endtask

  function automatic bit [511:0] old_flit(Message m, int b, int seq, bit [27:0] acks);
    bit [511:0] flit;
    flit = counts_flit(acks, 4'h0, 28'd0);
    flit[255:0] = m.data[b];
    flit[319:256] = m.header[b];
    flit[320] = 1'b1;
    flit[322:321] = 2'(m.channel);
    flit[323] = m.last_of(b);
    flit[330:324] = 7'(seq);
    return seal(flit);
  endfunction

  // A one-beat old flit with the sequence number seq and the given ack and credit counts.
  function automatic bit [511:0] window_flit(Message m, int seq, bit [27:0] acks, bit [27:0] credits);
    bit [511:0] flit;
    flit = counts_flit(acks, 4'h0, credits);
    flit[255:0] = m.data[0];
    flit[319:256] = m.header[0];
    flit[320] = 1'b1;
    flit[322:321] = 2'(m.channel);
    flit[323] = m.last_of(0);
    flit[330:324] = 7'(seq);
    return seal(flit);
  endfunction

  // Until the block leaves the link, whether it offers a nak of channel c.
  task automatic wait_down_watching_naks(int c, int limit, output bit naked);
    int start;
    naked = 0;
    start = edge_number;
    while (block_up && edge_number - start < limit) begin
      @(tick_done);
      if (flit_tx_valid === 1'b1 && flit_tx_data[359 + c] === 1'b1)
        naked = 1;
    end
    if (block_up)
      fail($sformatf("block stayed up %0d core cycles after an old flit with counts out of window", limit));
  endtask

  // Old flits delivered since index first that the block sampled before it left the link.
  function automatic int sampled_before_down(int first);
    int count;
    count = 0;
    for (int i = first; i < injected_edges.size(); i++)
      if (injected_edges[i] < block_down_edge)
        count++;
    return count;
  endfunction

  // What follows old flits with counts out of window, once the traffic has drained.
  task automatic expect_window_drop(int errors, bit naked, int protocol_errors, string what);
    if (peer.link_errors_seen != errors + 1 || peer.last_error_code != 1)
      fail($sformatf("%s: expected one LINK_ERROR with code 1, saw %0d, last code %0d",
                     what, peer.link_errors_seen - errors, peer.last_error_code));
    if (naked)
      fail($sformatf("%s: block sent a nak before the restart", what));
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, protocol_errors, what);
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, what);
  endtask

  // LINK RULES
  // The protocol model's counterexamples L1 and L2 played out with the bench's adapter at the
  // limits of the integration rules (adapter ordering, reset length), then the same rules
  // broken in ways that the block can see. The adapter adds 8 core cycles each way to the
  // sideband, and the peer answers a word one sideband cycle after it samples it, so a round
  // trip, from the edge at which the adapter takes a word from sb_tx to the edge at which the
  // block samples the peer's answer, is 2 x 8 + 8 = 24 core cycles, and a core reset at the
  // limit lasts 25. Release 1.0, whose agents answered at the sampling edge, had 20 and 21.
  task automatic test_link_rules();
    Message writeback;
    Message snoop;
    Message old;
    Message later;
    Message open;
    bit naked;
    string beat_name;
    string count_name;
    bit [27:0] acks;
    bit [27:0] credits;
    int first;
    int window_latency;
    int window_phase;
    int target;
    int round_trip;
    int rule_reset;
    int epochs;
    int dropped;
    int errors;
    int ack_only;
    int near_errors;
    int start;
    int taken;
    int sent;
    int words_before;
    int lost_before;
    int delivered;
    int acks_before;
    int nak_edge;

    adapter_model = 1;
    sb_latency = 8;
    release_due = -1;
    release_offset = -2;
    held_for_edge = -1;
    held_word_edge = -1;
    down_driven_edge = -1;
    peer_reset_first = -1000;
    peer_reset_last = -1000;
    request_taken_edge = -1;
    measured_round_trip = -1;
    last_up_taken_edge = -1;
    last_down_sent_edge = -1;
    round_trip = 8 + 2 * sb_latency;
    rule_reset = round_trip + 1;
    power_on(4, 0);
    if (measured_round_trip != round_trip)
      fail($sformatf("bench: sideband round trip of %0d core cycles, %0d planned", measured_round_trip, round_trip));
    $display("summary: bench adapter sideband round trip %0d core cycles, core resets of %0d at the limit",
             measured_round_trip, rule_reset);
    cycles(20);

    // L1, the block as agent A. The peer's core reset ends, and it sends LINK_REQ while the
    // two beats of a writeback, flits 0 and 1 of a link that has carried nothing else, are
    // in flight to it. The block clears at once and answers LINK_REQ_ACK; the adapter
    // delivers the flits just ahead of that word, to a peer that is still down.
    dropped = peer.dropped_down;
    epochs = block_epochs;
    hold_up = 1;
    peer_core_reset(rule_reset);
    writeback = send_tx(WRITEBACK, 2, 40'h00_5000_0010);
    wait_sent(writeback, 40);
    snoop = send_tx(SNOOP, 1, 40'h00_5000_0010);
    wait_epoch(epochs, 1000);
    if (held_up_delivered < 2)
      fail($sformatf("bench: %0d block flits held for the peer, expected the writeback's two", held_up_delivered));
    else if (held_up_edge != last_up_taken_edge + sb_latency || last_up_taken[31:28] != LINK_REQ_ACK)
      fail("bench: the held block flits did not arrive just ahead of the block's LINK_REQ_ACK");
    if (peer.dropped_down - dropped < held_up_delivered)
      fail($sformatf("the peer dropped %0d of the %0d held flits as down", peer.dropped_down - dropped, held_up_delivered));
    if (writeback.done != 0)
      fail($sformatf("%s of the ended link reached the far receiver", writeback.name()));
    settle(1500);
    if (writeback.far_first >= 0)
      fail($sformatf("a beat of %s, sent on the ended link, reached the far ring", writeback.name()));
    if (snoop.far_first < 0)
      fail("the snoop behind the lost writeback stayed held after the exchange");
    traffic_drains("L1 with the block as agent A");

    // L1, the block as agent B. The block is reset for 25 core cycles, and the peer, still up,
    // sends the first beat of a writeback as flit 0 of a link that has carried nothing else,
    // with every count zero, so it would fit the block's next link. The adapter delivers it
    // one flit edge before the peer's LINK_REQ_ACK, while the block is still down.
    fresh_link();
    dropped = peer.dropped_down;
    peer.idle_interval = 1000;
    request_reset(rule_reset, 0, 4);
    while (!block_reset)
      @(tick_done);
    old = send_rx(WRITEBACK, 2);
    peer.hold_after_first[WRITEBACK] = 1;
    hold_down = 1;
    release_offset = -2;
    wait_reset_done();
    epochs = block_epochs;
    wait_epoch(epochs, 1000);
    if (held_down_delivered != 1)
      fail($sformatf("bench: %0d peer flits held for the block, expected one", held_down_delivered));
    else if (held_word_edge - held_down_edge != 2 || held_word[31:28] != LINK_REQ_ACK)
      fail($sformatf("bench: the old flit was sampled at edge %0d and %s at edge %0d, not one flit edge apart",
                     held_down_edge, word_name(held_word), held_word_edge));
    else
      note($sformatf("old flit sampled at edge %0d, LINK_REQ_ACK at edge %0d", held_down_edge, held_word_edge));
    peer.hold_after_first[WRITEBACK] = 0;
    peer.idle_interval = 16;
    settle(1500);
    if (old.near_first >= 0)
      fail($sformatf("%s, sent on the ended link, reached ring_out", old.name()));
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, "an old flit dropped while down");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "an old flit dropped while down");
    expect_read(ADDRESS_LINK_RESET_COUNT, 1, "one exchange after the core reset");
    traffic_drains("L1 with the block as agent B");

    // L2, the block as agent A. Both sides are reset and their LINK_REQs cross. The block
    // answers the peer's with LINK_REQ_ACK and is reset again as soon as the adapter has
    // taken it, for 25 core cycles. The peer's LINK_REQ_ACK and its LINK_ACK to the block's
    // answer reach the block's port while core_rst_n is low; the LINK_ACK one edge before
    // the last low edge. The peer, up alone, sends a writeback flit, which the adapter holds
    // until just ahead of its answer to the block's next LINK_REQ.
    fresh_link();
    dropped = peer.dropped_down;
    peer.idle_interval = 1000;
    peer.request_wait = 1000;
    lost_before = block_words_lost;
    request_reset(rule_reset, 0, 4);
    @(tick_done);
    peer_core_reset(rule_reset);
    wait_reset_done();
    wait_taken(LINK_REQ, 200);
    peer.request_wait = 0;
    wait_taken(LINK_REQ_ACK, 200);
    taken = last_up_taken_edge;
    if (block_words.size() < 2 || block_words[block_words.size() - 2][31:28] != LINK_REQ)
      fail("bench: the block did not answer the peer's LINK_REQ after sending its own");
    request_reset(rule_reset, 0, 4);
    old = send_rx(WRITEBACK, 2);
    peer.hold_after_first[WRITEBACK] = 1;
    hold_down = 1;
    release_offset = -2;
    wait_reset_done();
    if (block_words_lost - lost_before < 2)
      fail($sformatf("bench: %0d stale words lost in the block's second reset, expected two", block_words_lost - lost_before));
    else if (block_word_lost[31:28] != LINK_ACK || block_word_lost_edge != taken + round_trip)
      fail($sformatf("bench: the last stale word was %s at edge %0d, expected LINK_ACK at edge %0d",
                     word_name(block_word_lost), block_word_lost_edge, taken + round_trip));
    else
      note($sformatf("stale LINK_ACK lost at edge %0d; core_rst_n low from edge %0d to edge %0d",
                     block_word_lost_edge, taken + 1, reset_end_edge - 1));
    if (peer.state != LINK_UP)
      fail("bench: the peer did not go up on the block's LINK_REQ_ACK");
    epochs = block_epochs;
    wait_epoch(epochs, 1000);
    if (held_word_edge - held_down_edge != 2 || held_word[31:28] != LINK_REQ_ACK)
      fail($sformatf("bench: the old flit was sampled at edge %0d and %s at edge %0d, not one flit edge apart",
                     held_down_edge, word_name(held_word), held_word_edge));
    peer.hold_after_first[WRITEBACK] = 0;
    peer.idle_interval = 16;
    settle(1500);
    if (old.near_first >= 0)
      fail($sformatf("%s, sent on the peer's short-lived link, reached ring_out", old.name()));
    expect_read(ADDRESS_LINK_RESET_COUNT, 1, "one exchange after the second core reset");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "stale words lost in a reset");
    traffic_drains("L2 with the block as agent A");

    // L2, the block as agent B. Both sides are reset and their LINK_REQs cross. The peer
    // answers the block's with LINK_REQ_ACK and is reset again for 25 core cycles from the
    // edge after the one at which its adapter takes that word. The block's LINK_REQ_ACK and
    // LINK_ACK reach the peer in its reset, the LINK_ACK one edge before its last. The block
    // is up meanwhile and sends a writeback on that link, which the adapter holds until just
    // ahead of the block's LINK_REQ_ACK to the peer's next LINK_REQ. A snoop to its line enters
    // after both beats of the writeback, so that it is held behind it.
    fresh_link();
    dropped = peer.dropped_down;
    peer.request_wait = 1000;
    lost_before = peer_words_lost;
    delivered = held_up_delivered;
    request_reset(rule_reset, 0, 4);
    @(tick_done);
    peer_core_reset(rule_reset);
    wait_reset_done();
    wait_taken(LINK_REQ, 200);
    peer.request_wait = 0;
    wait_peer_sent(LINK_REQ_ACK, 200);
    sent = last_down_sent_edge;
    wait_until(sent + 4);
    peer_core_reset(rule_reset);
    hold_up = 1;
    epochs = block_epochs;
    while (block_epochs == epochs && edge_number - sent < 200)
      @(tick_done);
    if (block_epochs == epochs)
      fail("bench: the block did not come up on the peer's LINK_REQ_ACK");
    writeback = send_tx(WRITEBACK, 2, 40'h00_5000_0020);
    wait_sent(writeback, 40);
    snoop = send_tx(SNOOP, 1, 40'h00_5000_0020);
    wait_epoch(block_epochs, 1000);
    if (peer_words_lost - lost_before < 2)
      fail($sformatf("bench: %0d stale words lost in the peer's second reset, expected two", peer_words_lost - lost_before));
    else if (peer_word_lost[31:28] != LINK_ACK || peer_word_lost_edge != sent + 4 + round_trip)
      fail($sformatf("bench: the last stale word was %s at edge %0d, expected LINK_ACK at edge %0d",
                     word_name(peer_word_lost), peer_word_lost_edge, sent + 4 + round_trip));
    if (held_up_delivered - delivered < 2)
      fail("bench: the block's writeback on the short-lived link was not held for the peer");
    if (writeback.done != 0)
      fail($sformatf("%s, sent on the block's short-lived link, reached the far receiver", writeback.name()));
    settle(1500);
    if (writeback.far_first >= 0)
      fail($sformatf("a beat of %s, sent on the block's short-lived link, reached the far ring", writeback.name()));
    if (snoop.far_first < 0)
      fail("the snoop behind the lost writeback stayed held");
    expect_read(ADDRESS_LINK_RESET_COUNT, 2, "the short-lived link and the final one");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "stale words lost in the peer's reset");
    traffic_drains("L2 with the block as agent B");

    // L1 broken where the block can see it. A flit of the ended link sampled at the same
    // edge as LINK_REQ_ACK counts as a flit of the new link. Its sequence number 5 is a gap
    // there: the block drops it, counts it and naks the channel, and stays up.
    fresh_link();
    repeat (5) void'(send_rx(WRITEBACK, 1));
    settle(1000);
    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
    peer.idle_interval = 1000;
    request_reset(rule_reset, 0, 4);
    while (!block_reset)
      @(tick_done);
    old = send_rx(WRITEBACK, 1);
    hold_down = 1;
    release_offset = 0;
    wait_reset_done();
    epochs = block_epochs;
    nak_edge = -1;
    start = edge_number;
    while ((block_epochs == epochs || edge_number - held_down_edge < 40) && edge_number - start < 1000) begin
      @(tick_done);
      if (nak_edge < 0 && block_up && flit_tx_valid === 1'b1 && flit_tx_data[359 + WRITEBACK] === 1'b1)
        nak_edge = edge_number;
    end
    if (held_word_edge != held_down_edge || held_word[31:28] != LINK_REQ_ACK)
      fail($sformatf("bench: the old flit was sampled at edge %0d and %s at edge %0d, not at one edge",
                     held_down_edge, word_name(held_word), held_word_edge));
    peer.idle_interval = 16;
    if (nak_edge < 0)
      fail("block did not nak the gap left by an old flit of sequence 5");
    else
      note($sformatf("block sends its nak of the writeback channel at edge %0d", nak_edge));
    epochs = block_epochs;
    settle(1000);
    if (old.near_first >= 0)
      fail($sformatf("%s, an old flit with a sequence gap, reached ring_out", old.name()));
    if (block_epochs != epochs)
      fail("block left the link for an old flit with a sequence gap");
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 1, "an old flit with a sequence gap");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "an old flit with a sequence gap and counts in window");

    // An old flit 64 or more behind the expected number is a duplicate: dropped, answered by
    // an ack-only flit and not counted.
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 255);
    cycles(100);
    old = score.create(WRITEBACK, 1, 40'h00_5000_0030);
    ack_only = block_ack_only_seen;
    inject_flits.push_back(old_flit(old, 0, 100, 28'd0));
    cycles(40);
    if (block_ack_only_seen == ack_only)
      fail("block did not answer an old flit 64 behind with an ack-only flit");
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 1, "an old flit taken for a duplicate");
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 32);
    traffic_drains("old flits with sequence numbers that do not fit");

    // A LINK_ACK or LINK_ERROR from before a reset that reaches the block while it is up is
    // ignored and not counted.
    epochs = block_epochs;
    words_before = block_words.size();
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
    sideband_inject_word = sideband_word(LINK_ACK, 8'd64);
    sideband_inject = 1;
    while (sideband_inject)
      @(tick_done);
    sideband_inject_word = sideband_word(LINK_ERROR, 8'd1);
    sideband_inject = 1;
    while (sideband_inject)
      @(tick_done);
    cycles(60);
    if (block_epochs != epochs || block_words.size() != words_before)
      fail("block answered a stale LINK_ACK or LINK_ERROR while up, or left the link");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "a stale LINK_ACK and LINK_ERROR while up");

    // An old flit whose sequence number fits but whose ack count lies outside the new link's
    // window: the block drops it whole, reports LINK_ERROR with code 1, counts it and restarts
    // the link. No message was open on the ring, so no error beat follows.
    fresh_link();
    for (int i = 0; i < 3; i++)
      void'(send_tx_random(REQUEST, 1));
    settle(1000);
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
    errors = peer.link_errors_seen;
    near_errors = score.near_error_beats;
    peer.idle_interval = 1000;
    request_reset(rule_reset, 0, 4);
    while (!block_reset)
      @(tick_done);
    old = send_rx(WRITEBACK, 2);
    peer.hold_after_first[WRITEBACK] = 1;
    hold_down = 1;
    release_offset = 0;
    wait_reset_done();
    epochs = block_epochs;
    start = edge_number;
    while (!block_up && edge_number - start < 1500)
      @(tick_done);
    wait_down_watching_naks(WRITEBACK, 200, naked);
    wait_epoch(epochs + 1, 1500);
    peer.hold_after_first[WRITEBACK] = 0;
    peer.idle_interval = 16;
    if (held_word_edge != held_down_edge)
      fail("bench: the old flit was not sampled at the edge of LINK_REQ_ACK");
    settle(1500);
    if (old.near_first >= 0)
      fail($sformatf("%s, an old flit with an ack count out of window, reached ring_out", old.name()));
    if (score.near_error_beats != near_errors)
      fail($sformatf("%0d error beats after an old first beat that was dropped, expected none",
                     score.near_error_beats - near_errors));
    expect_window_drop(errors, naked, 1, "an old first beat with an ack count out of window");
    traffic_drains("an old flit with an ack count out of window");

    // OLD FLITS OUT OF WINDOW ON A LINK THAT IS UP
    // Each is dropped whole: nothing of it reaches the ring, the expected number stays and no
    // sequence error or nak follows. A message that is open on the ring is closed by an error
    // beat at the restart. The old flit acks 40 request flits on a link on which the block has
    // stored none.
    for (int kind = 0; kind < 3; kind++) begin
      fresh_link();
      apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
      apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
      errors = peer.link_errors_seen;
      near_errors = score.near_error_beats;
      peer.idle_interval = 1000;
      open = null;
      if (kind == 0)
        beat_name = "single";
      else if (kind == 1)
        beat_name = "first";
      else
        beat_name = "last";
      if (kind == 2) begin
        open = send_rx(WRITEBACK, 2);
        peer.hold_after_first[WRITEBACK] = 1;
        start = edge_number;
        while (open.near_first < 0 && edge_number - start < 200)
          @(tick_done);
        if (open.near_first < 0)
          fail("bench: the first beat of the open writeback did not reach ring_out");
      end
      old = score.create(WRITEBACK, kind == 0 ? 1 : 2, 40'h00_5000_0050 + 40'(kind));
      first = injected_edges.size();
      epochs = block_epochs;
      inject_flits.push_back(old_flit(old, kind == 2 ? 1 : 0, kind == 2 ? 1 : 0, 28'd40));
      wait_down_watching_naks(WRITEBACK, 200, naked);
      if (kind == 0) begin
        window_latency = block_down_edge - injected_edges[first];
        window_phase = (injected_edges[first] - align_edge) % 4;
        note($sformatf("old flit sampled at edge %0d, LINK_ERROR sent at edge %0d", injected_edges[first], block_down_edge));
      end
      wait_epoch(epochs, 1500);
      peer.hold_after_first[WRITEBACK] = 0;
      peer.idle_interval = 16;
      settle(1500);
      if (old.near_first >= 0 || old.near_last >= 0)
        fail($sformatf("%s, an old flit with an ack count out of window, reached ring_out", old.name()));
      if (score.near_error_beats != near_errors + (kind == 2 ? 1 : 0))
        fail($sformatf("%0d error beats after an old %s beat out of window, expected %0d",
                       score.near_error_beats - near_errors, beat_name, kind == 2 ? 1 : 0));
      // Two statements, so that no build reads the handle of a one-beat case, where it is null.
      if (open != null)
        if (open.near_last >= 0)
          fail($sformatf("%s was completed on the ring by an old last beat out of window", open.name()));
      expect_window_drop(errors, naked, sampled_before_down(first),
                         $sformatf("an old %s beat with an ack count out of window", beat_name));
      traffic_drains("an old flit with an ack count out of window on a link that is up");
    end

    // COUNTS ONE BEYOND THE WINDOW
    // On a fresh link the block has stored no flit, so an ack or a credit count of 1 for any
    // one channel lies just outside the window while every other count is 0. Each of these
    // eight one-beat flits carries the expected sequence number and is dropped whole, with
    // LINK_ERROR code 1, so the window is checked on every channel and for both counts.
    for (int kind = 0; kind < 8; kind++) begin
      acks = 28'd0;
      credits = 28'd0;
      if (kind < 4) begin
        acks[7*kind +: 7] = 7'd1;
        count_name = $sformatf("an ack count of channel %0d", kind);
      end else begin
        credits[7*(kind - 4) +: 7] = 7'd1;
        count_name = $sformatf("a credit count of channel %0d", kind - 4);
      end
      fresh_link();
      apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
      apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
      errors = peer.link_errors_seen;
      near_errors = score.near_error_beats;
      peer.idle_interval = 1000;
      old = score.create(WRITEBACK, 1, 40'h00_5000_0060 + 40'(kind));
      first = injected_edges.size();
      epochs = block_epochs;
      inject_flits.push_back(window_flit(old, 0, acks, credits));
      wait_down_watching_naks(WRITEBACK, 200, naked);
      wait_epoch(epochs, 1500);
      peer.idle_interval = 16;
      settle(1500);
      if (old.near_first >= 0)
        fail($sformatf("%s, an old flit with %s one beyond the window, reached ring_out", old.name(), count_name));
      if (score.near_error_beats != near_errors)
        fail($sformatf("%0d error beats after an old flit with %s one beyond the window, expected none",
                       score.near_error_beats - near_errors, count_name));
      expect_window_drop(errors, naked, sampled_before_down(first),
                         $sformatf("an old flit with %s one beyond the window", count_name));
      traffic_drains($sformatf("an old flit with %s one beyond the window", count_name));
    end

    // Old flits 5 and 6 of one channel, both out of window, where 5 is expected: neither is a
    // sequence error and no nak goes out before the restart. A later old flit with counts
    // inside the window on the new link is still a gap.
    fresh_link();
    peer.idle_interval = 1000;
    repeat (5) void'(send_rx(WRITEBACK, 1));
    settle(1000);
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
    errors = peer.link_errors_seen;
    old = score.create(WRITEBACK, 1, 40'h00_5000_0060);
    later = score.create(WRITEBACK, 1, 40'h00_5000_0061);
    first = injected_edges.size();
    epochs = block_epochs;
    inject_flits.push_back(old_flit(old, 0, 5, 28'd40));
    inject_flits.push_back(old_flit(later, 0, 6, 28'd40));
    wait_down_watching_naks(WRITEBACK, 200, naked);
    if (injected_edges.size() - first != 2 || injected_edges[first + 1] != injected_edges[first] + 2)
      fail("bench: the old flits 5 and 6 were not delivered in consecutive flit cycles");
    wait_epoch(epochs, 1500);
    settle(1500);
    if (old.near_first >= 0 || later.near_first >= 0)
      fail("an old flit 5 or 6 with an ack count out of window reached ring_out");
    expect_window_drop(errors, naked, sampled_before_down(first), "old flits 5 and 6 out of window");
    cycles(20);
    old = score.create(WRITEBACK, 1, 40'h00_5000_0062);
    inject_flits.push_back(old_flit(old, 0, 7, 28'd0));
    epochs = block_epochs;
    nak_edge = -1;
    start = edge_number;
    while (edge_number - start < 80) begin
      @(tick_done);
      if (nak_edge < 0 && flit_tx_valid === 1'b1 && flit_tx_data[359 + WRITEBACK] === 1'b1)
        nak_edge = edge_number;
    end
    peer.idle_interval = 16;
    if (nak_edge < 0)
      fail("block did not nak an old flit 7 with counts inside the window");
    if (block_epochs != epochs || !block_up)
      fail("block left the link for an old flit with counts inside the window");
    settle(1000);
    if (old.near_first >= 0)
      fail($sformatf("%s, an old flit with a sequence gap, reached ring_out", old.name()));
    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 1, "an old flit 7 with counts inside the window");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, sampled_before_down(first), "an old flit 7 with counts inside the window");
    traffic_drains("old flits 5, 6 and 7");

    // The expected number stays: the peer's own flit 5, one flit cycle after an old flit 5 out
    // of window and before the restart, is accepted. The adapter takes no block flit meanwhile,
    // because the block's ack now covers a flit that the peer did not send.
    fresh_link();
    peer.idle_interval = 1000;
    repeat (5) void'(send_rx(WRITEBACK, 1));
    settle(1000);
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
    errors = peer.link_errors_seen;
    old = score.create(WRITEBACK, 1, 40'h00_5000_0070);
    later = score.create(WRITEBACK, 1, 40'h00_5000_0071);
    score.rx_queue(later);
    first = injected_edges.size();
    epochs = block_epochs;
    ready_forced_low = 1;
    inject_flits.push_back(old_flit(old, 0, 5, 28'd40));
    inject_flits.push_back(old_flit(later, 0, 5, 28'd0));
    wait_down_watching_naks(WRITEBACK, 200, naked);
    ready_forced_low = 0;
    if (injected_edges.size() - first != 2 || injected_edges[first + 1] >= block_down_edge)
      fail("bench: the in-window flit 5 was not sampled before the restart");
    wait_epoch(epochs, 1500);
    peer.idle_interval = 16;
    settle(1500);
    if (old.near_first >= 0)
      fail($sformatf("%s, an old flit with an ack count out of window, reached ring_out", old.name()));
    if (later.near_first < 0)
      fail("a flit 5 with counts inside the window after an old flit 5 out of window was not accepted");
    expect_window_drop(errors, naked, 1, "an old flit 5 out of window, then flit 5 inside it");
    traffic_drains("an old flit 5 out of window, then flit 5 inside it");

    // The same old flit sampled at the edge of the LINK_ACK that brings the block up after a
    // restart of the peer: it is checked as a flit of the new link and dropped whole.
    fresh_link();
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
    errors = peer.link_errors_seen;
    near_errors = score.near_error_beats;
    peer.idle_interval = 1000;
    old = score.create(WRITEBACK, 1, 40'h00_5000_0080);
    ack_flit = old_flit(old, 0, 0, 28'd40);
    inject_on_ack = 1;
    first = injected_edges.size();
    epochs = block_epochs;
    peer.restart();
    wait_epoch(epochs, 1000);
    wait_down_watching_naks(WRITEBACK, 200, naked);
    if (injected_edges.size() - first != 1 || injected_edges[first] != block_up_sampled)
      fail("bench: the old flit was not sampled with the word that brought the block up");
    else
      note($sformatf("old flit sampled at edge %0d with the word that brought the block up at edge %0d",
                     block_up_sampled, block_up_edge));
    wait_epoch(epochs + 1, 1500);
    peer.idle_interval = 16;
    settle(1500);
    if (old.near_first >= 0)
      fail($sformatf("%s, sampled as the link came up with an ack count out of window, reached ring_out", old.name()));
    if (score.near_error_beats != near_errors)
      fail($sformatf("%0d error beats after an old flit dropped as the link came up", score.near_error_beats - near_errors));
    expect_window_drop(errors, naked, 1, "an old flit out of window sampled as the link came up");
    traffic_drains("an old flit out of window sampled as the link came up");

    // Two of them, the second sampled at the edge at which the restart for the first takes
    // effect. The block is down from that edge, so the second is dropped without a count.
    fresh_link();
    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
    errors = peer.link_errors_seen;
    peer.idle_interval = 1000;
    old = score.create(WRITEBACK, 1, 40'h00_5000_0090);
    later = score.create(WRITEBACK, 1, 40'h00_5000_0091);
    target = edge_number + 20;
    while ((target - align_edge) % 4 != window_phase)
      target++;
    first = injected_edges.size();
    epochs = block_epochs;
    timed_flits.push_back(old_flit(old, 0, 0, 28'd40));
    timed_edges.push_back(target);
    timed_flits.push_back(old_flit(later, 0, 0, 28'd40));
    timed_edges.push_back(target + window_latency);
    wait_down_watching_naks(WRITEBACK, 200, naked);
    wait_epoch(epochs, 1500);
    peer.idle_interval = 16;
    if (injected_edges.size() - first != 2 || injected_edges[first + 1] != block_down_edge)
      fail($sformatf("bench: the second old flit was not sampled at the edge at which the block left the link (%0d)",
                     block_down_edge));
    settle(1500);
    if (old.near_first >= 0 || later.near_first >= 0)
      fail("an old flit with an ack count out of window reached ring_out");
    expect_window_drop(errors, naked, 1, "a second old flit out of window sampled as the restart takes effect");
    traffic_drains("a second old flit out of window sampled as the restart takes effect");

    // L2 broken where the block can see it. With 20 core cycles of adapter latency each way
    // (a round trip of 2 x 20 + 8 = 48), the block answers the peer's restart with LINK_REQ_ACK
    // and is reset for 16 core cycles. The peer's LINK_ACK to that answer reaches the block
    // after its new LINK_REQ, while it is down with no acknowledgement sent: the block neither
    // answers it nor goes up, and the peer's answer to the LINK_REQ brings the link up once.
    fresh_link();
    sb_latency = 20;
    peer.restart();
    wait_taken(LINK_REQ_ACK, 400);
    request_reset(16, 0, 4);
    old = send_rx(WRITEBACK, 2);
    peer.hold_after_first[WRITEBACK] = 1;
    peer.idle_interval = 1000;
    hold_down = 1;
    release_offset = -2;
    acks_before = acks_sampled;
    wait_reset_done();
    epochs = block_epochs;
    wait_epoch(epochs, 1000);
    if (acks_sampled == acks_before)
      fail("bench: the stale LINK_ACK did not reach the block after its reset");
    else if (ack_acted_up || ack_acted_sent)
      fail("bench: the block acted on the stale LINK_ACK after it had sent an acknowledgement");
    else if (ack_acted_words == 0 || block_words[ack_acted_words - 1][31:28] != LINK_REQ)
      fail("bench: the block acted on the stale LINK_ACK before its LINK_REQ after the reset");
    else if (block_words.size() != ack_acted_words + 1 || block_words[ack_acted_words][31:28] != LINK_ACK)
      fail($sformatf("after a stale LINK_ACK the block sent %0d words, expected only its LINK_ACK to the peer's LINK_REQ_ACK",
                     block_words.size() - ack_acted_words));
    else
      note($sformatf("stale LINK_ACK sampled at edge %0d, %0d edges after core_rst_n rose, the block down with no acknowledgement sent",
                     ack_sampled_edge, ack_sampled_edge - reset_end_edge));
    peer.hold_after_first[WRITEBACK] = 0;
    peer.idle_interval = 16;
    sb_latency = 8;
    settle(1500);
    if (old.near_first >= 0)
      fail($sformatf("%s, sent on the peer's short-lived link, reached ring_out", old.name()));
    expect_read(ADDRESS_LINK_RESET_COUNT, 1, "a stale LINK_ACK after a short reset");
    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "a stale LINK_ACK after a short reset");
    traffic_drains("a stale LINK_ACK after a short reset");
  endtask

  // RANDOM MIX
  task automatic test_random();
    int event_phase;
    int delay;
    int wait_words;
    delay = pick(4, 8);
    wait_words = pick(0, 2);
    power_on(delay, wait_words);
    line_pool = 6;
    line_base = 32'h0010_0000;
    apb_write(ADDRESS_REPLAY_TIMEOUT, 80);
    peer.replay_timeout = 80;
    peer.idle_interval = pick(6, 20);
    event_phase = pick(2, 5);
    for (int phase = 0; phase < 8; phase++) begin
      for (int c = 0; c < 4; c++) begin
        generate_tx[c] = chance(75);
        generate_rx[c] = chance(75);
        peer.far_hold[c] = chance(15);
        ring.hold_returns[c] = chance(15);
      end
      ring.send_percent = pick(40, 100);
      peer_drop_percent = pick(0, 3);
      peer_corrupt_percent = pick(0, 3);
      block_drop_percent = pick(0, 3);
      block_corrupt_percent = pick(0, 3);
      ready_low_percent = pick(0, 30);
      cycles(300);
      for (int c = 0; c < 4; c++) begin
        peer.far_hold[c] = 0;
        ring.hold_returns[c] = 0;
      end
      if (phase == event_phase) begin
        peer.restart();
        cycles(20);
        wait_up(1500);
      end
      if (phase == event_phase + 2) begin
        int length;
        int offset;
        length = pick(16, 40);
        offset = pick(-8, 8);
        delay = pick(4, 8);
        request_reset(length, offset, delay);
        wait_reset_done();
        wait_up(1500);
      end
    end
    errors_off();
    traffic(0, 0);
    ring.send_percent = 100;
    settle(6000);
  endtask

  // ONE NAK PER GAP
  // A peer flit lost and the next one of its channel shown as a gap, with the gap flit
  // sampled at gap_edge once the task returns (specification, Sequence numbers, acks and
  // replay, item 6).
  task automatic peer_gap(int c, output int gap_edge);
    Message shown;
    peer_drop_skip[c] = 1;
    peer_drop_sequenced[c] = 1;
    void'(send_rx(c, 1));
    void'(send_rx(c, 1));
    shown = send_rx(c, 1);
    watch_header = shown.header[0];
    watch_edge = -1;
    gap_edge = edge_number;
    while (watch_edge < 0 && edge_number - gap_edge < 400)
      @(tick_done);
    gap_edge = watch_edge;
    watch_header = '0;
    if (gap_edge < 0)
      fail($sformatf("bench: the flit after the lost one of channel %0d never reached the block", c));
  endtask

  function automatic void expect_naks(int c, int naks_before, int wanted, string what);
    if (naks_taken[c] - naks_before != wanted)
      fail($sformatf("%s: nak[%0d] went out in %0d flits, expected %0d (a nak is sent once for a gap and stays outstanding until the next accepted flit of the channel)",
                     what, c, naks_taken[c] - naks_before, wanted));
  endfunction

  task automatic test_nak_once();
    int naks_before;
    int gap_edge;
    int start;
    power_on(4, 0);
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 255);
    peer.idle_interval = 1000;
    peer.replay_timeout = 4000;

    // gaps while the block sends on every channel
    traffic(1, 0);
    cycles(100);
    for (int i = 0; i < 8; i++) begin
      naks_before = naks_taken[i % 4];
      peer_gap(i % 4, gap_edge);
      cycles(200);
      expect_naks(i % 4, naks_before, 1, $sformatf("gap %0d with traffic on the port", i));
    end
    traffic(0, 0);
    settle(2000);

    // gaps on an idle port, with one new beat reaching the port around the nak
    for (int d = 0; d < 8; d++) begin
      naks_before = naks_taken[REQUEST];
      peer_gap(REQUEST, gap_edge);
      while (edge_number < gap_edge - 2 + d)
        @(tick_done);
      void'(send_tx_random(SNOOP, 1));
      settle(800);
      expect_naks(REQUEST, naks_before, 1, $sformatf("gap on an idle port, beat sent %0d core cycles before the gap flit was sampled", 2 - d));
    end

    // A second gap, after the replay by timeout has cleared the first nak, found while the
    // flit that carries the first nak still waits on the port. A flit sent just before the
    // port is held restarts the idle timer, so the nak's flit is the next one loaded.
    void'(send_tx_random(SNOOP, 1));
    cycles(30);
    while (flit_tx_valid === 1'b1)
      @(tick_done);
    ready_forced_low = 1;
    while (flit_tx_ready !== 1'b0)
      @(tick_done);
    peer.replay_timeout = 24;
    naks_before = naks_taken[RESPONSE];
    peer_gap(RESPONSE, gap_edge);
    start = peer.timeouts;
    while (!(peer.timeouts > start && !peer.replaying[RESPONSE]) && edge_number - gap_edge < 400)
      @(tick_done);
    if (flit_tx_valid !== 1'b1 || flit_tx_data[359 + RESPONSE] !== 1'b1)
      fail("bench: no flit with the first nak waits on the port");
    peer_drop_sequenced[RESPONSE] = 1;
    void'(send_rx(RESPONSE, 1));
    void'(send_rx(RESPONSE, 1));
    cycles(16);
    if (mirror_expected[RESPONSE] != peer.next_seq[RESPONSE] - 2)
      fail("bench: the second gap did not follow an accepted flit");
    ready_forced_low = 0;
    peer.replay_timeout = 4000;
    settle(1000);
    expect_naks(RESPONSE, naks_before, 2, "two gaps with an accepted flit between them, the second while the first nak waited on the port");
  endtask

  // DUPLICATE MEETING A WAITING FLIT
  // The answer to a duplicate must carry the ack of the flit accepted just before it
  // (specification, Sequence numbers, acks and replay, item 5). The waiting flit leaves at the
  // first flit edge that samples flit_tx_ready high, and the answer is loaded and taken at the
  // two after it, so 16 core cycles give twice that. The idle interval is 510 core cycles.
  task automatic test_duplicate_answer();
    int rise;
    Message fresh;
    power_on(4, 0);
    apb_write(ADDRESS_IDLE_ACK_INTERVAL, 255);
    peer.idle_interval = 1000;
    for (int c = 0; c < 4; c++) begin
      void'(send_rx(c, 1));
      settle(600);
      cycles(20);

      // a block flit waits on the port
      while (flit_tx_valid === 1'b1)
        @(tick_done);
      ready_forced_low = 1;
      while (flit_tx_ready !== 1'b0)
        @(tick_done);
      void'(send_tx_random(c, 1));
      rise = edge_number;
      while (flit_tx_valid !== 1'b1 && edge_number - rise < 40)
        @(tick_done);

      // a new flit accepted, then a duplicate
      fresh = send_rx(c, 1);
      while (fresh.sent == 0)
        @(tick_done);
      cycles(12);
      peer.duplicate_request = 1 + c;
      while (peer.duplicate_request != 0)
        @(tick_done);
      cycles(12);
      if (flit_tx_valid !== 1'b1 || flit_tx_data[331 + 7*c +: 7] == 7'(peer.next_seq[c]))
        fail($sformatf("bench: no flit with the old ack of channel %0d waits on the port", c));

      ready_forced_low = 0;
      while (flit_tx_ready !== 1'b1)
        @(tick_done);
      rise = edge_number;
      while (peer.acked[c] != peer.next_seq[c] && edge_number - rise < 16)
        @(tick_done);
      if (peer.acked[c] != peer.next_seq[c])
        fail($sformatf("duplicate of channel %0d judged while a flit waited: no flit with the current ack %0d within 16 core cycles of flit_tx_ready rising (a duplicate is answered by an ack-only flit)",
                       c, peer.next_seq[c] & 127));
      settle(600);
    end
  endtask

  // REPLAY_TIMEOUT LOWERED
  // A flit lost with no later one of its channel is replayed only by timeout (specification,
  // Sequence numbers, acks and replay). The write takes effect in the core domain before its
  // acknowledge returns, so the replay must reach the port within 16 core cycles of the
  // access's end: the expiry, the replay's start, its read and its load take four flit cycles,
  // and the rest is margin.
  task automatic test_timeout_lowered();
    int first [4];
    int waited [4];
    int lowered [4];
    int mark;
    int sent;
    int start;
    int done;
    int gap;
    first = '{256, 256, 4095, 1000};
    waited = '{100, 200, 300, 600};
    lowered = '{64, 160, 64, 500};
    power_on(4, 0);
    peer.replay_timeout = 8000;
    for (int i = 0; i < 4; i++) begin
      apb_write(ADDRESS_REPLAY_TIMEOUT, first[i]);
      settle(600);
      mark = edge_number;
      block_drop_sequenced[RESPONSE] = 1;
      void'(send_tx_random(RESPONSE, 1));
      sent = -1;
      while (sent < 0 && edge_number - mark < 100) begin
        @(tick_done);
        for (int k = 0; k < wire_log_edge.size(); k++)
          if (wire_log_edge[k] > mark && wire_log_channel[k] == RESPONSE)
            sent = wire_log_edge[k];
      end
      while (edge_number < sent + 2 * waited[i])
        @(tick_done);
      start = edge_number;
      apb_write(ADDRESS_REPLAY_TIMEOUT, lowered[i]);
      done = edge_number;
      gap = replay_gap(RESPONSE, mark);
      while (gap < 0 && edge_number - done < 16) begin
        @(tick_done);
        gap = replay_gap(RESPONSE, mark);
      end
      if (gap < 0) begin
        fail($sformatf("REPLAY_TIMEOUT lowered from %0d to %0d after the lost flit waited %0d flit cycles: no replay within 16 core cycles of the write (a channel is replayed once its oldest flit has waited REPLAY_TIMEOUT flit cycles)",
                       first[i], lowered[i], (start - sent) / 2));
        return;
      end
      if (sent + gap < start)
        fail($sformatf("replay %0d flit cycles after the flit, before REPLAY_TIMEOUT was lowered from %0d", gap / 2, first[i]));
      note($sformatf("REPLAY_TIMEOUT %0d to %0d after %0d flit cycles: replay %0d core cycles after the write began",
                     first[i], lowered[i], (start - sent) / 2, sent + gap - start));
      settle(600);
    end
    apb_write(ADDRESS_REPLAY_TIMEOUT, 256);
  endtask

  // CORE RESET AT THE END OF A FAILING ACCESS
  // core_rst_n falls at every core cycle of the 40 before the end of an access that must end
  // with pslverr (interface note, APB registers, Where requests meet). The divided domains
  // stay in reset, as no div_align follows, until the last reset.
  task automatic test_reset_error_sweep();
    bit [11:0] address [3];
    bit write [3];
    int start;
    int length;
    address = '{ADDRESS_ID, 12'h040, 12'hFFC};
    write = '{1'b1, 1'b0, 1'b0};
    power_on(4, 0);
    cycles(100);
    for (int a = 0; a < 3; a++) begin
      apb_start(write[a], address[a], 32'h0);
      while (apb_psel !== 1'b1)
        @(tick_done);
      start = edge_number;
      while (!fork_done)
        @(tick_done);
      length = edge_number - start;
      if (!fork_slverr)
        fail($sformatf("%s of %03h ended without pslverr", write[a] ? "write" : "read", address[a]));
      for (int d = length - 40; d < length; d++) begin
        apb_start(write[a], address[a], 32'h0);
        while (apb_psel !== 1'b1)
          @(tick_done);
        start = edge_number;
        reset_start_edge = start + d;
        request_reset(16, 0, 0);
        while (!fork_done)
          @(tick_done);
        if (!fork_slverr)
          fail($sformatf("%s of %03h ended without pslverr with core_rst_n sampled low from %0d core cycles after psel, %0d before the access ended (an access that must fail ends with pslverr, also when a core reset meets it)",
                         write[a] ? "write" : "read", address[a], d, length - d));
        wait_reset_done();
        cycles(40);
      end
    end
    request_reset(24, 0, 4);
    wait_reset_done();
    wait_up(800);
  endtask


  initial begin
    int seed;
    score = new();
    peer = new(score);
    ring = new(score);
    crc_setup();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("test %s seed %0d core period %0.3f ns apb period %0.3f ns", test_name, seed, core_period, apb_period);
    #0;
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "errors":     test_errors();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "div_align":  test_div_align();
      "hazard":     test_hazard();
      "link_reset": test_link_reset();
      "registers":  test_registers();
      "random":     test_random();
      "link_rules": test_link_rules();
      "nak_once":   test_nak_once();
      "duplicate_answer":  test_duplicate_answer();
      "timeout_lowered":   test_timeout_lowered();
      "reset_error_sweep": test_reset_error_sweep();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    settle(3000);
    finish_bench();
  end

endmodule
