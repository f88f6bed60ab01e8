// Coherence ordering agent between a ring stop and a die-to-die link adapter.
module viseu_ioa #(
  parameter HAZARD_ENTRIES = 40
) (
  // CLOCKS, RESETS, TEST
  input  wire         core_clk,
  input  wire         apb_clk,
  input  wire         core_rst_n,
  input  wire         apb_rst_n,
  input  wire         div_align,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en,              // used once the chains are stitched
  input  wire         scan_mode,
  input  wire [7:0]   scan_in,              // used once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out,

  // RING INGRESS
  input  wire         ring_in_valid,
  input  wire [1:0]   ring_in_vc,
  input  wire         ring_in_last,
  input  wire [63:0]  ring_in_hdr,
  input  wire [255:0] ring_in_data,
  output wire [3:0]   ring_in_credit,

  // RING EGRESS
  output wire         ring_out_valid,
  output wire [1:0]   ring_out_vc,
  output wire         ring_out_last,
  output wire [63:0]  ring_out_hdr,
  output wire [255:0] ring_out_data,
  input  wire [3:0]   ring_out_credit,

  // FLIT TRANSMIT
  output wire         flit_tx_valid,
  output wire [511:0] flit_tx_data,
  input  wire         flit_tx_ready,

  // FLIT RECEIVE
  input  wire         flit_rx_valid,
  input  wire [511:0] flit_rx_data,

  // SIDEBAND
  output wire         sb_tx_valid,
  output wire [31:0]  sb_tx_data,
  input  wire         sb_rx_valid,
  input  wire [31:0]  sb_rx_data,

  // APB
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr
);

  // CLOCKS AND RESETS
  wire         clk_core;
  wire         clk_flit;
  wire         clk_sb;
  wire         core_reset;
  wire         flit_reset;
  wire         sb_reset;
  wire         flit_edge_next;
  wire         sb_edge_next;
  wire         sb_edge;

  // LINK STATE
  wire         link_up;
  wire         link_up_next;
  wire         link_clear;
  wire         tx_clear_done;
  wire         rx_drain_done;
  wire         tx_protocol_error;

  // RECEIVE TO TRANSMIT
  wire [27:0]  rx_ack_count;
  wire [3:0]   rx_nak_request;
  wire         rx_ack_only_request;
  wire [27:0]  rx_credit_count;
  wire         peer_update;
  wire         peer_refused;
  wire [27:0]  peer_ack;
  wire [3:0]   peer_nak;
  wire [27:0]  peer_credit;
  wire         tx_load;
  wire [3:0]   tx_load_nak;

  // CONFIGURATION, STATUS AND EVENTS
  wire         cfg_link_enable;
  wire [11:0]  cfg_replay_timeout;
  wire [7:0]   cfg_idle_ack_interval;
  wire [5:0]   hazard_count;
  wire         ev_hazard_hold;
  wire         ev_replay;
  wire         ev_crc_error;
  wire         ev_sequence_error;
  wire         ev_protocol_error;
  wire         ev_sideband_error;
  wire         ev_link_up;

  // TRANSMIT PATH
  wire         stage_write;
  wire [1:0]   stage_channel;
  wire         stage_first;
  wire [1:0]   stage_slot;
  wire [39:0]  stage_line;
  wire [1:0]   snoop_head_slot;
  wire         writeback_last_leave;
  wire [3:0]   head_valid;
  wire         snoop_first;
  wire         message_open;
  wire [3:0]   grant;
  wire [63:0]  grant_hdr;
  wire [255:0] grant_data;
  wire         grant_last;
  wire         hazard_hold;
  wire         hazard_sent;
  wire         packer_valid;
  wire [27:0]  next_sequence;
  wire [330:0] packer_flit;
  wire         take_new;
  wire         take_replay;
  wire         replay_busy;
  wire         replay_valid;
  wire [330:0] replay_flit;
  wire [27:0]  ack_accepted;
  wire [27:0]  credit_accepted;
  wire [27:0]  write_sequence;
  wire [27:0]  ack_count_next;
  wire [27:0]  credit_count_next;

  // RECEIVE PATH
  wire         rx_write_valid;
  wire [1:0]   rx_write_channel;
  wire [5:0]   rx_write_address;
  wire         rx_write_last;
  wire [63:0]  rx_write_header;
  wire [255:0] rx_write_data;
  wire [3:0]   beat_available;
  wire [3:0]   read_grant;
  wire         egress_busy;
  wire [255:0] read_data;
  wire [63:0]  read_header;
  wire         read_last;

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // CLOCKS AND RESETS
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
    .sb_edge_next  (sb_edge_next),
    .sb_edge       (sb_edge)
  );

  // TRANSMIT
  ring_ingress #(
    .HAZARD_ENTRIES(HAZARD_ENTRIES)
  ) u_ring_ingress (
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_vc          (ring_in_vc),
    .ring_in_last        (ring_in_last),
    .ring_in_hdr         (ring_in_hdr),
    .ring_in_data        (ring_in_data),
    .ring_in_credit      (ring_in_credit),
    .link_clear          (link_clear),
    .hazard_count        (hazard_count),
    .stage_write         (stage_write),
    .stage_channel       (stage_channel),
    .stage_first         (stage_first),
    .stage_slot          (stage_slot),
    .stage_line          (stage_line),
    .snoop_head_slot     (snoop_head_slot),
    .writeback_last_leave(writeback_last_leave),
    .head_valid          (head_valid),
    .snoop_first         (snoop_first),
    .message_open        (message_open),
    .grant               (grant),
    .grant_hdr           (grant_hdr),
    .grant_data          (grant_data),
    .grant_last          (grant_last)
  );

  hazard_table #(
    .HAZARD_ENTRIES(HAZARD_ENTRIES)
  ) u_hazard_table (
    .clk_core            (clk_core),
    .core_reset          (core_reset),
    .link_clear          (link_clear),
    .stage_write         (stage_write),
    .stage_channel       (stage_channel),
    .stage_first         (stage_first),
    .stage_slot          (stage_slot),
    .stage_line          (stage_line),
    .snoop_head_slot     (snoop_head_slot),
    .writeback_last_leave(writeback_last_leave),
    .writeback_sequence  (next_sequence[27:21]),
    .writeback_credit    (credit_accepted[27:21]),
    .hazard_hold         (hazard_hold),
    .hazard_sent         (hazard_sent),
    .hazard_count        (hazard_count)
  );

  tx_arbiter u_tx_arbiter (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .link_up        (link_up),
    .link_clear     (link_clear),
    .head_valid     (head_valid),
    .snoop_first    (snoop_first),
    .hazard_hold    (hazard_hold),
    .packer_valid   (packer_valid),
    .next_sequence  (next_sequence),
    .ack_accepted   (ack_accepted),
    .credit_accepted(credit_accepted),
    .message_open   (message_open),
    .hazard_sent    (hazard_sent),
    .grant          (grant),
    .ev_hazard_hold (ev_hazard_hold),
    .tx_clear_done  (tx_clear_done)
  );

  flit_packer u_flit_packer (
    .clk_core             (clk_core),
    .clk_flit             (clk_flit),
    .core_reset           (core_reset),
    .flit_reset           (flit_reset),
    .link_up              (link_up),
    .link_up_next         (link_up_next),
    .sb_edge              (sb_edge),
    .link_clear           (link_clear),
    .grant                (grant),
    .grant_hdr            (grant_hdr),
    .grant_data           (grant_data),
    .grant_last           (grant_last),
    .packer_valid         (packer_valid),
    .next_sequence        (next_sequence),
    .packer_flit          (packer_flit),
    .take_new             (take_new),
    .take_replay          (take_replay),
    .replay_busy          (replay_busy),
    .replay_valid         (replay_valid),
    .replay_flit          (replay_flit),
    .rx_ack_count         (rx_ack_count),
    .rx_nak_request       (rx_nak_request),
    .rx_ack_only_request  (rx_ack_only_request),
    .rx_credit_count      (rx_credit_count),
    .cfg_idle_ack_interval(cfg_idle_ack_interval),
    .flit_tx_valid        (flit_tx_valid),
    .flit_tx_data         (flit_tx_data),
    .flit_tx_ready        (flit_tx_ready),
    .tx_load              (tx_load),
    .tx_load_nak          (tx_load_nak)
  );

  replay_buffer u_replay_buffer (
    .clk_flit           (clk_flit),
    .scan_mode          (scan_mode),
    .flit_reset         (flit_reset),
    .link_clear         (link_clear),
    .take_new           (take_new),
    .packer_flit        (packer_flit),
    .take_replay        (take_replay),
    .replay_busy        (replay_busy),
    .replay_valid       (replay_valid),
    .replay_flit        (replay_flit),
    .peer_update        (peer_update),
    .peer_refused       (peer_refused),
    .peer_ack           (peer_ack),
    .peer_nak           (peer_nak),
    .peer_credit        (peer_credit),
    .ack_accepted       (ack_accepted),
    .credit_accepted    (credit_accepted),
    .write_sequence     (write_sequence),
    .ack_count_next     (ack_count_next),
    .credit_count_next  (credit_count_next),
    .cfg_replay_timeout (cfg_replay_timeout),
    .ev_replay          (ev_replay),
    .ev_protocol_error  (ev_protocol_error),
    .tx_protocol_error  (tx_protocol_error)
  );

  // RECEIVE
  rx_unpacker u_rx_unpacker (
    .clk_flit           (clk_flit),
    .flit_reset         (flit_reset),
    .flit_rx_valid      (flit_rx_valid),
    .flit_rx_data       (flit_rx_data),
    .link_up_next       (link_up_next),
    .link_clear         (link_clear),
    .write_sequence     (write_sequence),
    .ack_count_next     (ack_count_next),
    .credit_count_next  (credit_count_next),
    .tx_load            (tx_load),
    .tx_load_nak        (tx_load_nak),
    .rx_ack_count       (rx_ack_count),
    .rx_nak_request     (rx_nak_request),
    .rx_ack_only_request(rx_ack_only_request),
    .peer_update        (peer_update),
    .peer_refused       (peer_refused),
    .peer_ack           (peer_ack),
    .peer_nak           (peer_nak),
    .peer_credit        (peer_credit),
    .rx_write_valid     (rx_write_valid),
    .rx_write_channel   (rx_write_channel),
    .rx_write_address   (rx_write_address),
    .rx_write_last      (rx_write_last),
    .rx_write_header    (rx_write_header),
    .rx_write_data      (rx_write_data),
    .ev_crc_error       (ev_crc_error),
    .ev_sequence_error  (ev_sequence_error)
  );

  rx_buffer u_rx_buffer (
    .clk_core        (clk_core),
    .scan_mode       (scan_mode),
    .core_reset      (core_reset),
    .flit_edge_next  (flit_edge_next),
    .link_clear      (link_clear),
    .rx_write_valid  (rx_write_valid),
    .rx_write_channel(rx_write_channel),
    .rx_write_address(rx_write_address),
    .rx_write_last   (rx_write_last),
    .rx_write_header (rx_write_header),
    .rx_write_data   (rx_write_data),
    .read_grant      (read_grant),
    .egress_busy     (egress_busy),
    .beat_available  (beat_available),
    .read_data       (read_data),
    .read_header     (read_header),
    .read_last       (read_last),
    .rx_credit_count (rx_credit_count),
    .rx_drain_done   (rx_drain_done)
  );

  ring_egress u_ring_egress (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .flit_edge_next (flit_edge_next),
    .link_clear     (link_clear),
    .beat_available (beat_available),
    .rx_write_valid (rx_write_valid),
    .read_data      (read_data),
    .read_header    (read_header),
    .read_last      (read_last),
    .read_grant     (read_grant),
    .egress_busy    (egress_busy),
    .ring_out_credit(ring_out_credit),
    .ring_out_valid (ring_out_valid),
    .ring_out_vc    (ring_out_vc),
    .ring_out_last  (ring_out_last),
    .ring_out_hdr   (ring_out_hdr),
    .ring_out_data  (ring_out_data)
  );

  // LINK CONTROL
  link_ctrl u_link_ctrl (
    .clk_sb           (clk_sb),
    .sb_reset         (sb_reset),
    .sb_rx_valid      (sb_rx_valid),
    .sb_rx_data       (sb_rx_data),
    .sb_tx_valid      (sb_tx_valid),
    .sb_tx_data       (sb_tx_data),
    .cfg_link_enable  (cfg_link_enable),
    .tx_clear_done    (tx_clear_done),
    .rx_drain_done    (rx_drain_done),
    .tx_protocol_error(tx_protocol_error),
    .link_up          (link_up),
    .link_up_next     (link_up_next),
    .link_clear       (link_clear),
    .ev_link_up       (ev_link_up),
    .ev_protocol_error(ev_sideband_error)
  );

  // REGISTERS
  apb_regs u_apb_regs (
    .apb_clk              (apb_clk),
    .apb_rst_n            (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwdata           (apb_pwdata),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .clk_core             (clk_core),
    .clk_flit             (clk_flit),
    .clk_sb               (clk_sb),
    .core_reset           (core_reset),
    .flit_reset           (flit_reset),
    .sb_reset             (sb_reset),
    .flit_edge_next       (flit_edge_next),
    .sb_edge_next         (sb_edge_next),
    .cfg_link_enable      (cfg_link_enable),
    .cfg_replay_timeout   (cfg_replay_timeout),
    .cfg_idle_ack_interval(cfg_idle_ack_interval),
    .link_up              (link_up),
    .link_clear           (link_clear),
    .hazard_count         (hazard_count),
    .ev_hazard_hold       (ev_hazard_hold),
    .ev_replay            (ev_replay),
    .ev_crc_error         (ev_crc_error),
    .ev_sequence_error    (ev_sequence_error),
    .ev_protocol_error    (ev_protocol_error),
    .ev_sideband_error    (ev_sideband_error),
    .ev_link_up           (ev_link_up)
  );

endmodule
