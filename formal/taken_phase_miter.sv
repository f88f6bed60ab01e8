// Sequential equivalence of the transmit control slice with and without one mutant.
//
// The slice is the packer, the transmit arbiter and the link controller. It holds every
// reader of packer_valid and tx_clear_done, the only signals that the reset value of
// taken_phase can change. Two copies of the slice, one built from the RTL and one from
// the mutated packer, share the clock and reset unit and every input. All other units of
// the block are cut out: what they drive into the slice is a free input here, the same
// for both copies in every step. If no output of the slice differs, the rest of the
// block sees the same inputs in both designs, and so does every port.
//
// The clock is a register that toggles in every step of the proof. Registers start at
// zero, but for those that scripts/taken_phase_proof.py starts at their reset value.
// core_rst_n keeps the reset contract (specification, Reset) by construction. `differ`
// is high when an output of the slice differs while core_rst_n is high. While it is
// low, the ring stop and the adapter are reset with the block (integration notes, Reset
// contract), and the specification leaves the flit port open for the first edges.
//
// Four switches turn `differ` into other questions for the same model:
//   COMPARE_IN_RESET  high when flit_tx_valid differs while core_rst_n is low;
//   REACH             high when copy 0 sends a flit after its second core reset, which
//                     shows that the free inputs reach traffic across a reset;
//   LATE_OFFER=N      high when copy 0 offers a flit after core_rst_n was sampled low at
//                     N core edges;
//   OFFER_IN_RESET    high when copy 0 takes the packer register's beat into the flit
//                     output register while the core domain is in reset, that is once
//                     the reset synchronizer has passed core_rst_n.
module taken_phase_miter (
  input  wire         reset_request,
  input  wire         div_align,
  input  wire         scan_mode,
  // inputs of the slice from the units that are cut out
  input  wire [3:0]   head_valid,
  input  wire         snoop_first,
  input  wire         hazard_hold,
  input  wire [27:0]  ack_accepted,
  input  wire [27:0]  credit_accepted,
  input  wire         message_open,
  input  wire         hazard_sent,
  input  wire [63:0]  grant_hdr,
  input  wire [255:0] grant_data,
  input  wire         grant_last,
  input  wire         replay_busy,
  input  wire         replay_valid,
  input  wire [330:0] replay_flit,
  input  wire [27:0]  rx_ack_count,
  input  wire [3:0]   rx_nak_request,
  input  wire         rx_ack_only_request,
  input  wire [27:0]  rx_credit_count,
  input  wire [7:0]   cfg_idle_ack_interval,
  input  wire         cfg_link_enable,
  input  wire         rx_drain_done,
  input  wire         tx_protocol_error,
  // block ports into the slice
  input  wire         flit_tx_ready,
  input  wire         sb_rx_valid,
  input  wire [31:0]  sb_rx_data,
  output wire         differ
);

  reg core_clk = 1'b0;

  always @($global_clock) begin
    core_clk <= ~core_clk;
  end

  // RESET CONTRACT
  // core_rst_n comes from a generator that keeps the contract by construction: it is low
  // for the first 16 core cycles from power-up, and each reset that reset_request starts
  // lasts at least 16 core cycles, longer while reset_request stays high.
  reg       core_rst_n = 1'b0;
  reg [3:0] low_left = 4'd15;

  always @(posedge core_clk) begin
    if (low_left != 4'd0) begin
      low_left   <= low_left - 4'd1;
      core_rst_n <= 1'b0;
    end else if (reset_request) begin
      low_left   <= 4'd15;
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  // DATA
  // The beat's header and data, and the same bits of a replayed flit, reach only data
  // registers, loaded on the control enables, and the CRC taken at the same load. No
  // control decision reads them. With NARROW_DATA one bit of each stays free and the
  // rest are zero, which keeps the proof small; every other bit passes through the
  // same registers on the same enables as the free one.
  wire [63:0]  beat_hdr;
  wire [255:0] beat_data;
  wire [330:0] replay_bits;

`ifdef NARROW_DATA
  assign beat_hdr    = {63'd0, grant_hdr[0]};
  assign beat_data   = {255'd0, grant_data[0]};
  assign replay_bits = {replay_flit[330:320], 256'd0, 63'd0, replay_flit[0]};
`else
  assign beat_hdr    = grant_hdr;
  assign beat_data   = grant_data;
  assign replay_bits = replay_flit;
`endif

  // SHARED CLOCKS AND RESETS
  wire clk_core;
  wire clk_flit;
  wire clk_sb;
  wire core_reset;
  wire flit_reset;
  wire sb_reset;
  wire flit_edge_next;
  wire sb_edge_next;
  wire sb_edge;

  clock_reset u_clock_reset (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .div_align     (div_align),
    .scan_mode     (scan_mode),
    .clk_core      (clk_core),
    .clk_flit      (clk_flit),
    .clk_sb        (clk_sb),
    .core_reset    (core_reset),
    .flit_reset    (flit_reset),
    .sb_reset      (sb_reset),
    .flit_edge_next(flit_edge_next),
    .sb_edge       (sb_edge),
    .sb_edge_next  (sb_edge_next)
  );

  // OUTPUTS OF EACH COPY
  wire [330:0] packer_flit   [0:1];
  wire         take_new      [0:1];
  wire         take_replay   [0:1];
  wire [27:0]  next_sequence [0:1];
  wire         flit_tx_valid [0:1];
  wire [511:0] flit_tx_data  [0:1];
  wire         tx_load       [0:1];
  wire [3:0]   tx_load_nak   [0:1];
  wire [3:0]   grant         [0:1];
  wire         ev_hazard_hold[0:1];
  wire         sb_tx_valid   [0:1];
  wire [31:0]  sb_tx_data    [0:1];
  wire         link_up       [0:1];
  wire         link_clear    [0:1];
  wire         ev_link_up    [0:1];
  wire         ev_sideband_error [0:1];

  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_copy
      wire packer_valid;
      wire tx_clear_done;
      wire link_up_next;

      tx_arbiter u_tx_arbiter (
        .clk_core       (clk_core),
        .core_reset     (core_reset),
        .link_up        (link_up[copy]),
        .link_clear     (link_clear[copy]),
        .head_valid     (head_valid),
        .snoop_first    (snoop_first),
        .hazard_hold    (hazard_hold),
        .packer_valid   (packer_valid),
        .next_sequence  (next_sequence[copy]),
        .ack_accepted   (ack_accepted),
        .credit_accepted(credit_accepted),
        .message_open   (message_open),
        .hazard_sent    (hazard_sent),
        .grant          (grant[copy]),
        .ev_hazard_hold (ev_hazard_hold[copy]),
        .tx_clear_done  (tx_clear_done)
      );

      if (copy == 0) begin : g_rtl
        flit_packer u_flit_packer (
          .clk_core             (clk_core),
          .clk_flit             (clk_flit),
          .core_reset           (core_reset),
          .flit_reset           (flit_reset),
          .link_up              (link_up[copy]),
          .link_up_next         (link_up_next),
          .sb_edge              (sb_edge),
          .link_clear           (link_clear[copy]),
          .grant                (grant[copy]),
          .grant_hdr            (beat_hdr),
          .grant_data           (beat_data),
          .grant_last           (grant_last),
          .packer_valid         (packer_valid),
          .next_sequence        (next_sequence[copy]),
          .packer_flit          (packer_flit[copy]),
          .take_new             (take_new[copy]),
          .take_replay          (take_replay[copy]),
          .replay_busy          (replay_busy),
          .replay_valid         (replay_valid),
          .replay_flit          (replay_bits),
          .rx_ack_count         (rx_ack_count),
          .rx_nak_request       (rx_nak_request),
          .rx_ack_only_request  (rx_ack_only_request),
          .rx_credit_count      (rx_credit_count),
          .cfg_idle_ack_interval(cfg_idle_ack_interval),
          .flit_tx_valid        (flit_tx_valid[copy]),
          .flit_tx_data         (flit_tx_data[copy]),
          .flit_tx_ready        (flit_tx_ready),
          .tx_load              (tx_load[copy]),
          .tx_load_nak          (tx_load_nak[copy])
        );
      end else begin : g_mutant
        flit_packer_mutant u_flit_packer (
          .clk_core             (clk_core),
          .clk_flit             (clk_flit),
          .core_reset           (core_reset),
          .flit_reset           (flit_reset),
          .link_up              (link_up[copy]),
          .link_up_next         (link_up_next),
          .sb_edge              (sb_edge),
          .link_clear           (link_clear[copy]),
          .grant                (grant[copy]),
          .grant_hdr            (beat_hdr),
          .grant_data           (beat_data),
          .grant_last           (grant_last),
          .packer_valid         (packer_valid),
          .next_sequence        (next_sequence[copy]),
          .packer_flit          (packer_flit[copy]),
          .take_new             (take_new[copy]),
          .take_replay          (take_replay[copy]),
          .replay_busy          (replay_busy),
          .replay_valid         (replay_valid),
          .replay_flit          (replay_bits),
          .rx_ack_count         (rx_ack_count),
          .rx_nak_request       (rx_nak_request),
          .rx_ack_only_request  (rx_ack_only_request),
          .rx_credit_count      (rx_credit_count),
          .cfg_idle_ack_interval(cfg_idle_ack_interval),
          .flit_tx_valid        (flit_tx_valid[copy]),
          .flit_tx_data         (flit_tx_data[copy]),
          .flit_tx_ready        (flit_tx_ready),
          .tx_load              (tx_load[copy]),
          .tx_load_nak          (tx_load_nak[copy])
        );
      end

      link_ctrl u_link_ctrl (
        .clk_sb           (clk_sb),
        .sb_reset         (sb_reset),
        .sb_rx_valid      (sb_rx_valid),
        .sb_rx_data       (sb_rx_data),
        .sb_tx_valid      (sb_tx_valid[copy]),
        .sb_tx_data       (sb_tx_data[copy]),
        .cfg_link_enable  (cfg_link_enable),
        .tx_clear_done    (tx_clear_done),
        .rx_drain_done    (rx_drain_done),
        .tx_protocol_error(tx_protocol_error),
        .link_up          (link_up[copy]),
        .link_up_next     (link_up_next),
        .link_clear       (link_clear[copy]),
        .ev_link_up       (ev_link_up[copy]),
        .ev_protocol_error(ev_sideband_error[copy])
      );
    end
  endgenerate

  // Every output of the slice, to the other units or to the ports, with link_up's next
  // state, which the receive check reads. Data is compared in the cycles in which its
  // reader takes it: the adapter takes flit_tx_data only with flit_tx_valid, and the
  // receive side reads tx_load_nak only with tx_load. The replay buffer reads take_new
  // and packer_flit only to write a flit into its memories and count it. While
  // flit_reset or link_clear is high its counts restart at zero, so a flit written then
  // lies in an entry that is written again before a replay can read it; those cycles
  // are left out of the comparison of these two signals.
  wire [921:0] seen [0:1];
  wire [1:0]   stored;

  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_seen
      assign stored[copy] = take_new[copy] & ~flit_reset & ~link_clear[copy];
      assign seen[copy] = {{331{stored[copy]}} & packer_flit[copy], stored[copy],
                           {512{flit_tx_valid[copy]}} & flit_tx_data[copy],
                           {4{tx_load[copy]}} & tx_load_nak[copy],
                           take_replay[copy], next_sequence[copy],
                           flit_tx_valid[copy], tx_load[copy], grant[copy],
                           ev_hazard_hold[copy], sb_tx_valid[copy], sb_tx_data[copy],
                           g_copy[copy].link_up_next,
                           link_up[copy], link_clear[copy], ev_link_up[copy],
                           ev_sideband_error[copy]};
    end
  endgenerate

  // Core resets that have ended, up to two.
  reg [1:0] resets_ended = 2'd0;
  reg       core_rst_n_last = 1'b0;

  always @(posedge core_clk) begin
    core_rst_n_last <= core_rst_n;
    if (core_rst_n & ~core_rst_n_last & (resets_ended != 2'd2)) begin
      resets_ended <= resets_ended + 2'd1;
    end
  end

  // Core edges since core_rst_n fell, up to 15.
  reg [3:0] low_edges = 4'd0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      low_edges <= 4'd0;
    end else if (low_edges != 4'd15) begin
      low_edges <= low_edges + 4'd1;
    end
  end

`ifdef REACH
  assign differ = (resets_ended == 2'd2) & flit_tx_valid[0] & flit_tx_ready;
`elsif OFFER_IN_RESET
  assign differ = core_reset & take_new[0] & ~flit_reset;
`elsif LATE_OFFER
  assign differ = ~core_rst_n & (low_edges >= `LATE_OFFER) & flit_tx_valid[0];
`elsif COMPARE_IN_RESET
  assign differ = ~core_rst_n & (flit_tx_valid[0] != flit_tx_valid[1]);
`else
  assign differ = core_rst_n & (seen[0] != seen[1]);
`endif

endmodule
