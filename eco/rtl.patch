diff -ruN a/rtl/clock_reset.v c/rtl/clock_reset.v
--- a/rtl/clock_reset.v	2026-12-21 08:35:55.083673016 +0000
+++ c/rtl/clock_reset.v	2026-12-21 08:35:55.091088617 +0000
@@ -11,7 +11,8 @@
   output reg  flit_reset,
   output reg  sb_reset,
   output wire flit_edge_next,
-  output wire sb_edge_next
+  output wire sb_edge_next,
+  output wire sb_edge
 );
 
   reg       core_enable;
@@ -105,6 +106,10 @@
   assign flit_edge_next = flit_enable;
   assign sb_edge_next   = sb_enable;
 
+  // The sideband clock ticks on the coming core edge when its gate is
+  // enabled, or always in scan mode, where both gates are bypassed.
+  assign sb_edge = sb_enable | scan_mode;
+
   // DIVIDED DOMAIN RESETS
   always @(posedge clk_flit) begin
     if (core_reset) begin
diff -ruN a/rtl/flit_packer.v c/rtl/flit_packer.v
--- a/rtl/flit_packer.v	2026-12-21 08:35:55.083720395 +0000
+++ c/rtl/flit_packer.v	2026-12-21 08:36:40.403089930 +0000
@@ -5,6 +5,8 @@
   input  wire         core_reset,
   input  wire         flit_reset,
   input  wire         link_up,
+  input  wire         link_up_next,
+  input  wire         sb_edge,
   input  wire         link_clear,
 
   // GRANTED BEAT
@@ -80,6 +82,7 @@
   // flit output register, flit domain
   reg         taken_phase;                  // toggles when the packer register is taken
   reg         out_valid;
+  reg         tx_valid;                     // out_valid and link_up, on the port
   reg [390:0] out_message;
   reg [15:0]  out_crc;
   reg [7:0]   idle_count;
@@ -87,6 +90,8 @@
   wire         granted;
   reg  [6:0]   grant_sequence;
   wire         out_free;
+  reg          out_valid_next;
+  wire         link_up_after;
   wire         load;
   wire         select_new;
   wire         select_ack;
@@ -186,6 +191,34 @@
     end
   end
 
+  // PORT VALID REGISTER
+  // out_valid as the block above takes it.
+  always @* begin
+    if (flit_reset | ~link_up) begin
+      out_valid_next = 1'b0;
+    end else if (out_free) begin
+      out_valid_next = replay_valid | select_new | select_ack;
+    end else begin
+      out_valid_next = out_valid;
+    end
+  end
+
+  // Every sideband edge is also a flit edge, so registering the next
+  // states of both terms gives the port the product of the two registers
+  // in every cycle, from one flit_clk register.
+  assign link_up_after = sb_edge ? link_up_next : link_up;
+
+  always @(posedge clk_flit) begin
+    tx_valid <= out_valid_next & link_up_after;
+  end
+
+  // The port must show out_valid and link_up as they stand after each flit
+  // edge, so each edge checks what the one before it left. The case
+  // equality lets the unknown values before the first reset pass.
+  always @(posedge clk_flit) begin
+    assert (tx_valid === (out_valid & link_up));
+  end
+
   always @(posedge clk_flit) begin
     if (load) begin
       out_message <= message;
@@ -193,9 +226,9 @@
     end
   end
 
-  assign flit_tx_valid = out_valid & link_up;
+  assign flit_tx_valid = tx_valid;
   assign flit_tx_data  = {out_crc, 105'd0, out_message};
-  assign tx_sent       = flit_tx_valid & flit_tx_ready;
+  assign tx_sent       = out_valid & link_up & flit_tx_ready;
   assign tx_sent_nak   = out_message[362:359];
 
   // IDLE ACK TIMER
diff -ruN a/rtl/link_ctrl.v c/rtl/link_ctrl.v
--- a/rtl/link_ctrl.v	2026-12-21 08:35:55.083862381 +0000
+++ c/rtl/link_ctrl.v	2026-12-21 08:36:00.136870601 +0000
@@ -17,6 +17,7 @@
   input  wire        rx_drain_done,
   input  wire        tx_protocol_error,
   output reg         link_up,
+  output reg         link_up_next,
   output reg         link_clear,
 
   // EVENTS
@@ -38,6 +39,9 @@
   reg       answer_owed;                    // peer request seen while clearing
   reg       ack_received;
   reg       ack_sent;
+  reg       rx_word_valid;                  // sideband input register
+  reg [3:0] rx_word_type;
+  reg [7:0] rx_word_argument;
 
   wire [3:0] rx_type;
   wire [7:0] rx_argument;
@@ -51,12 +55,26 @@
   wire       down_send;
   wire [3:0] down_type;
 
+  // SIDEBAND INPUT REGISTER
+  always @(posedge clk_sb) begin
+    if (sb_reset) begin
+      rx_word_valid <= 1'b0;
+    end else begin
+      rx_word_valid <= sb_rx_valid;
+    end
+  end
+
+  always @(posedge clk_sb) begin
+    rx_word_type     <= sb_rx_data[31:28];
+    rx_word_argument <= sb_rx_data[7:0];
+  end
+
   // RECEIVED WORD
-  assign rx_type      = sb_rx_data[31:28];
-  assign rx_argument  = sb_rx_data[7:0];
-  assign rx_link_word = sb_rx_valid & (rx_type[3:2] == 2'b00) & (rx_type[1:0] != 2'b00);
+  assign rx_type      = rx_word_type;
+  assign rx_argument  = rx_word_argument;
+  assign rx_link_word = rx_word_valid & (rx_type[3:2] == 2'b00) & (rx_type[1:0] != 2'b00);
   assign rx_depth_bad = rx_link_word & (rx_argument != RECEIVE_DEPTH);
-  assign rx_unknown   = sb_rx_valid & ~rx_link_word & (rx_type != LINK_ERROR);
+  assign rx_unknown   = rx_word_valid & ~rx_link_word & (rx_type != LINK_ERROR);
   assign rx_request   = rx_link_word & ~rx_depth_bad & rx_type[0];
   assign rx_ack       = rx_link_word & ~rx_depth_bad & rx_type[1];
 
@@ -70,6 +88,26 @@
   assign down_send  = owe_answer | ~request_sent;
   assign down_type  = ~owe_answer ? LINK_REQ : (have_ack ? LINK_ACK : LINK_REQ_ACK);
 
+  // NEXT LINK STATE
+  // link_up as the state block below takes it. The flit domain registers it
+  // with its own valid, and the receive check takes it as the link state, so
+  // that a flit sampled with the word that brings the link up belongs to the
+  // new link, as it did before the input register.
+  always @* begin
+    link_up_next = link_up;
+    if (sb_reset) begin
+      link_up_next = 1'b0;
+    end else if (link_up) begin
+      if (!cfg_link_enable | tx_protocol_error | rx_depth_bad | rx_request) begin
+        link_up_next = 1'b0;
+      end
+    end else if (!link_clear & cfg_link_enable & !rx_depth_bad) begin
+      if (have_ack & (ack_sent | owe_answer)) begin
+        link_up_next = 1'b1;
+      end
+    end
+  end
+
   // STATE
   always @(posedge clk_sb) begin
     if (sb_reset) begin
diff -ruN a/rtl/replay_buffer.v c/rtl/replay_buffer.v
--- a/rtl/replay_buffer.v	2026-12-21 08:35:55.083914879 +0000
+++ c/rtl/replay_buffer.v	2026-12-21 08:35:55.091862625 +0000
@@ -19,6 +19,9 @@
   input  wire [27:0]  peer_credit,
   output wire [27:0]  ack_accepted,
   output wire [27:0]  credit_accepted,
+  output reg  [27:0]  write_sequence,        // next flit to be stored, per channel
+  output reg  [27:0]  ack_count_next,
+  output reg  [27:0]  credit_count_next,
 
   input  wire [11:0]  cfg_replay_timeout,
 
@@ -27,7 +30,6 @@
   output reg          tx_protocol_error
 );
 
-  reg [27:0] write_sequence;                // next flit to be stored, per channel
   reg [27:0] ack_count;
   reg [27:0] credit_count;
   reg [47:0] timer;
@@ -193,6 +195,26 @@
         end
       end
     end
+  end
+
+  // The counts as the block above takes them, for the receive side, which
+  // checks the counts of a flit against them one flit cycle ahead.
+  always @* begin
+    ack_count_next    = ack_count;
+    credit_count_next = credit_count;
+    if (flit_reset | link_clear) begin
+      ack_count_next    = 28'd0;
+      credit_count_next = 28'd0;
+    end else begin
+      for (channel = 0; channel < 4; channel = channel + 1) begin
+        if (ack_advance[channel]) begin
+          ack_count_next[7*channel +: 7] = peer_ack[7*channel +: 7];
+        end
+        if (peer_update & credit_in_window[channel]) begin
+          credit_count_next[7*channel +: 7] = peer_credit[7*channel +: 7];
+        end
+      end
+    end
   end
 
   // NAK AND TIMEOUT
diff -ruN a/rtl/rx_unpacker.v c/rtl/rx_unpacker.v
--- a/rtl/rx_unpacker.v	2026-12-21 08:35:55.084111818 +0000
+++ c/rtl/rx_unpacker.v	2026-12-21 08:36:00.137565963 +0000
@@ -8,9 +8,14 @@
   input  wire [511:0] flit_rx_data,
 
   // LINK STATE
-  input  wire         link_up,
+  input  wire         link_up_next,          // link state after the coming sideband edge
   input  wire         link_clear,
 
+  // REPLAY BUFFER COUNTS
+  input  wire [27:0]  write_sequence,
+  input  wire [27:0]  ack_count_next,
+  input  wire [27:0]  credit_count_next,
+
   // TRANSMIT SIDE
   input  wire         tx_sent,
   input  wire [3:0]   tx_sent_nak,
@@ -49,6 +54,11 @@
   wire [6:0]  flit_sequence;
   wire [6:0]  channel_expected;
   wire [6:0]  distance;
+  reg         window_ok;
+  reg  [6:0]  ack_step;
+  reg  [6:0]  ack_window;
+  reg  [6:0]  credit_step;
+  reg  [6:0]  credit_window;
   wire        sequenced;
   wire        in_order;
   wire        duplicate;
@@ -114,7 +124,7 @@
   endgenerate
 
   assign crc_good     = crc_computed == input_flit[511:496];
-  assign flit_used    = input_valid & crc_good & link_up;
+  assign flit_used    = input_valid & crc_good & link_up_next;
 
   assign seq_valid        = input_flit[320];
   assign channel          = input_flit[322:321];
@@ -122,9 +132,28 @@
   assign channel_expected = expected[7*channel +: 7];
   assign distance         = flit_sequence - channel_expected;
 
+  // WINDOW CHECK
+  // The replay buffer takes the counts of this flit one flit cycle later and
+  // flags them if they lie outside its window. The same test is made here
+  // against the counts it will then hold, so that a flit whose counts will
+  // be flagged is dropped whole and is not taken as a sequence error. The
+  // window ends at the flits stored before this cycle, because the store of
+  // this cycle is decided too late. A count that reaches exactly the flit
+  // stored in this cycle is then dropped here but not flagged there.
+  always @* begin
+    window_ok = 1'b1;
+    for (index = 0; index < 4; index = index + 1) begin
+      ack_step      = input_flit[331 + 7*index +: 7] - ack_count_next[7*index +: 7];
+      ack_window    = write_sequence[7*index +: 7] - ack_count_next[7*index +: 7];
+      credit_step   = input_flit[363 + 7*index +: 7] - credit_count_next[7*index +: 7];
+      credit_window = write_sequence[7*index +: 7] - credit_count_next[7*index +: 7];
+      window_ok     = window_ok & (ack_step <= ack_window) & (credit_step <= credit_window);
+    end
+  end
+
   // A number up to 64 behind the expected one is a duplicate, anything else
   // that is not the expected number is a gap.
-  assign sequenced = flit_used & seq_valid;
+  assign sequenced = flit_used & seq_valid & window_ok;
   assign in_order  = sequenced & (distance == 7'd0);
   assign duplicate = sequenced & distance[6];
   assign gap       = sequenced & ~distance[6] & (distance != 7'd0);
diff -ruN a/rtl/viseu_ioa.v c/rtl/viseu_ioa.v
--- a/rtl/viseu_ioa.v	2026-12-21 08:35:55.084295662 +0000
+++ c/rtl/viseu_ioa.v	2026-12-21 08:36:00.138080786 +0000
@@ -66,9 +66,11 @@
   wire         sb_reset;
   wire         flit_edge_next;
   wire         sb_edge_next;
+  wire         sb_edge;
 
   // LINK STATE
   wire         link_up;
+  wire         link_up_next;
   wire         link_clear;
   wire         tx_clear_done;
   wire         rx_drain_done;
@@ -126,6 +128,9 @@
   wire [330:0] replay_flit;
   wire [27:0]  ack_accepted;
   wire [27:0]  credit_accepted;
+  wire [27:0]  write_sequence;
+  wire [27:0]  ack_count_next;
+  wire [27:0]  credit_count_next;
 
   // RECEIVE PATH
   wire         rx_write_valid;
@@ -157,7 +162,8 @@
     .flit_reset    (flit_reset),
     .sb_reset      (sb_reset),
     .flit_edge_next(flit_edge_next),
-    .sb_edge_next  (sb_edge_next)
+    .sb_edge_next  (sb_edge_next),
+    .sb_edge       (sb_edge)
   );
 
   // TRANSMIT
@@ -235,6 +241,8 @@
     .core_reset           (core_reset),
     .flit_reset           (flit_reset),
     .link_up              (link_up),
+    .link_up_next         (link_up_next),
+    .sb_edge              (sb_edge),
     .link_clear           (link_clear),
     .grant                (grant),
     .grant_hdr            (grant_hdr),
@@ -261,25 +269,28 @@
   );
 
   replay_buffer u_replay_buffer (
-    .clk_flit          (clk_flit),
-    .flit_reset        (flit_reset),
-    .link_clear        (link_clear),
-    .take_new          (take_new),
-    .packer_flit       (packer_flit),
-    .take_replay       (take_replay),
-    .replay_busy       (replay_busy),
-    .replay_valid      (replay_valid),
-    .replay_flit       (replay_flit),
-    .peer_update       (peer_update),
-    .peer_ack          (peer_ack),
-    .peer_nak          (peer_nak),
-    .peer_credit       (peer_credit),
-    .ack_accepted      (ack_accepted),
-    .credit_accepted   (credit_accepted),
-    .cfg_replay_timeout(cfg_replay_timeout),
-    .ev_replay         (ev_replay),
-    .ev_protocol_error (ev_protocol_error),
-    .tx_protocol_error (tx_protocol_error)
+    .clk_flit           (clk_flit),
+    .flit_reset         (flit_reset),
+    .link_clear         (link_clear),
+    .take_new           (take_new),
+    .packer_flit        (packer_flit),
+    .take_replay        (take_replay),
+    .replay_busy        (replay_busy),
+    .replay_valid       (replay_valid),
+    .replay_flit        (replay_flit),
+    .peer_update        (peer_update),
+    .peer_ack           (peer_ack),
+    .peer_nak           (peer_nak),
+    .peer_credit        (peer_credit),
+    .ack_accepted       (ack_accepted),
+    .credit_accepted    (credit_accepted),
+    .write_sequence     (write_sequence),
+    .ack_count_next     (ack_count_next),
+    .credit_count_next  (credit_count_next),
+    .cfg_replay_timeout (cfg_replay_timeout),
+    .ev_replay          (ev_replay),
+    .ev_protocol_error  (ev_protocol_error),
+    .tx_protocol_error  (tx_protocol_error)
   );
 
   // RECEIVE
@@ -288,8 +299,11 @@
     .flit_reset         (flit_reset),
     .flit_rx_valid      (flit_rx_valid),
     .flit_rx_data       (flit_rx_data),
-    .link_up            (link_up),
+    .link_up_next       (link_up_next),
     .link_clear         (link_clear),
+    .write_sequence     (write_sequence),
+    .ack_count_next     (ack_count_next),
+    .credit_count_next  (credit_count_next),
     .tx_sent            (tx_sent),
     .tx_sent_nak        (tx_sent_nak),
     .rx_ack_count       (rx_ack_count),
@@ -363,6 +377,7 @@
     .rx_drain_done    (rx_drain_done),
     .tx_protocol_error(tx_protocol_error),
     .link_up          (link_up),
+    .link_up_next     (link_up_next),
     .link_clear       (link_clear),
     .ev_link_up       (ev_link_up),
     .ev_protocol_error(ev_sideband_error)
