diff -ruN a/rtl/clock_reset.v c/rtl/clock_reset.v
--- a/rtl/clock_reset.v	2026-12-20 15:00:23.448937748 +0000
+++ c/rtl/clock_reset.v	2026-12-20 16:02:35.179815686 +0000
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
--- a/rtl/flit_packer.v	2026-12-20 15:00:23.448988353 +0000
+++ c/rtl/flit_packer.v	2026-12-20 16:02:35.352522777 +0000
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
@@ -186,6 +191,27 @@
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
   always @(posedge clk_flit) begin
     if (load) begin
       out_message <= message;
@@ -193,9 +219,9 @@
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
--- a/rtl/link_ctrl.v	2026-12-20 15:00:23.449099421 +0000
+++ c/rtl/link_ctrl.v	2026-12-20 16:02:35.352829341 +0000
@@ -17,6 +17,7 @@
   input  wire        rx_drain_done,
   input  wire        tx_protocol_error,
   output reg         link_up,
+  output reg         link_up_next,
   output reg         link_clear,
 
   // EVENTS
@@ -70,6 +71,24 @@
   assign down_send  = owe_answer | ~request_sent;
   assign down_type  = ~owe_answer ? LINK_REQ : (have_ack ? LINK_ACK : LINK_REQ_ACK);
 
+  // NEXT LINK STATE
+  // link_up as the state block below takes it, for the flit domain, which
+  // registers the link state together with its own valid.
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
--- a/rtl/replay_buffer.v	2026-12-20 15:00:23.449156688 +0000
+++ c/rtl/replay_buffer.v	2026-12-20 16:02:35.351993957 +0000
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
--- a/rtl/rx_unpacker.v	2026-12-20 15:00:23.449419640 +0000
+++ c/rtl/rx_unpacker.v	2026-12-20 16:02:35.180276528 +0000
@@ -11,6 +11,11 @@
   input  wire         link_up,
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
--- a/rtl/viseu_ioa.v	2026-12-20 15:00:23.449630505 +0000
+++ c/rtl/viseu_ioa.v	2026-12-20 16:02:35.180569316 +0000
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
@@ -290,6 +301,9 @@
     .flit_rx_data       (flit_rx_data),
     .link_up            (link_up),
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
