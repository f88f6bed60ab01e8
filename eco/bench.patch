diff -ruN a/tb/viseu_ioa_tb.sv b/tb/viseu_ioa_tb.sv
--- a/tb/viseu_ioa_tb.sv	2026-12-20 21:47:27.667217180 +0000
+++ b/tb/viseu_ioa_tb.sv	2026-12-20 23:01:43.230451528 +0000
@@ -266,6 +266,12 @@
   bit [31:0] held_word;
   bit [511:0] inject_flits [$];
   int  inject_edge;
+  int  injected_edges [$];
+  bit [511:0] timed_flits [$];
+  int  timed_edges [$];
+  bit  inject_on_ack;
+  bit [511:0] ack_flit;
+  int  block_up_edge;
   int  peer_reset_first;
   int  peer_reset_last;
   int  block_words_lost;
@@ -718,6 +724,7 @@
   function automatic void block_check_up(int at_edge);
     if (!block_up && block_sent_ack && block_got_ack) begin
       block_up = 1;
+      block_up_edge = at_edge;
       block_epochs++;
       note($sformatf("block link up at edge %0d", at_edge));
       for (int c = 0; c < 4; c++) begin
@@ -2698,10 +2705,21 @@
       note($sformatf("adapter delivers the held peer flit for edge %0d, the word after it at edge %0d", n + 2, release_due));
       if (held_down.size() == 0)
         release_due = -1;
+    end else if (timed_edges.size() > 0 && timed_edges[0] <= n + 2) begin
+      if (valid || timed_edges[0] < n + 2)
+        fail($sformatf("bench: the flit planned for edge %0d could not be delivered then", timed_edges[0]));
+      flit = timed_flits.pop_front();
+      void'(timed_edges.pop_front());
+      valid = 1;
+      inject_edge = n + 2;
+      injected_edges.push_back(n + 2);
+      note($sformatf("bench delivers a flit of an earlier link for edge %0d as planned: channel %0d sequence %0d",
+                     n + 2, flit[322:321], flit[330:324]));
     end else if (!valid && inject_flits.size() > 0) begin
       flit = inject_flits.pop_front();
       valid = 1;
       inject_edge = n + 2;
+      injected_edges.push_back(n + 2);
       note($sformatf("bench delivers a flit of an earlier link for edge %0d: channel %0d sequence %0d", n + 2, flit[322:321], flit[330:324]));
     end
   endfunction
@@ -2753,6 +2771,11 @@
         down_due.push_back(n + 4 + sb_latency);
         last_down_sent = word[31:0];
         last_down_sent_edge = n;
+        if (inject_on_ack && (word[31:28] == LINK_ACK || word[31:28] == LINK_REQ_ACK)) begin
+          timed_flits.push_back(ack_flit);
+          timed_edges.push_back(n + 4 + sb_latency);
+          inject_on_ack = 0;
+        end
         if (held_down.size() > 0 && release_due < 0) begin
           release_due = n + 4 + sb_latency;
           hold_down = 0;
@@ -2866,6 +2889,54 @@
     return seal(flit);
   endfunction
 
+  // A one-beat old flit with the sequence number seq and the given ack and credit counts.
+  function automatic bit [511:0] window_flit(Message m, int seq, bit [27:0] acks, bit [27:0] credits);
+    bit [511:0] flit;
+    flit = counts_flit(acks, 4'h0, credits);
+    flit[255:0] = m.data[0];
+    flit[319:256] = m.header[0];
+    flit[320] = 1'b1;
+    flit[322:321] = 2'(m.channel);
+    flit[323] = m.last_of(0);
+    flit[330:324] = 7'(seq);
+    return seal(flit);
+  endfunction
+
+  // Until the block leaves the link, whether it offers a nak of channel c.
+  task automatic wait_down_watching_naks(int c, int limit, output bit naked);
+    int start;
+    naked = 0;
+    start = edge_number;
+    while (block_up && edge_number - start < limit) begin
+      @(tick_done);
+      if (flit_tx_valid === 1'b1 && flit_tx_data[359 + c] === 1'b1)
+        naked = 1;
+    end
+    if (block_up)
+      fail($sformatf("block stayed up %0d core cycles after an old flit with counts out of window", limit));
+  endtask
+
+  // Old flits delivered since index first that the block sampled before it left the link.
+  function automatic int sampled_before_down(int first);
+    int count;
+    count = 0;
+    for (int i = first; i < injected_edges.size(); i++)
+      if (injected_edges[i] < block_down_edge)
+        count++;
+    return count;
+  endfunction
+
+  // What follows old flits with counts out of window, once the traffic has drained.
+  task automatic expect_window_drop(int errors, bit naked, int protocol_errors, string what);
+    if (peer.link_errors_seen != errors + 1 || peer.last_error_code != 1)
+      fail($sformatf("%s: expected one LINK_ERROR with code 1, saw %0d, last code %0d",
+                     what, peer.link_errors_seen - errors, peer.last_error_code));
+    if (naked)
+      fail($sformatf("%s: block sent a nak before the restart", what));
+    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, protocol_errors, what);
+    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, what);
+  endtask
+
   // LINK RULES
   // The protocol model's counterexamples L1 and L2 played out with the bench's adapter at the
   // limits of the integration rules (adapter ordering, reset length), then the same rules
@@ -2876,6 +2947,17 @@
     Message writeback;
     Message snoop;
     Message old;
+    Message later;
+    Message open;
+    bit naked;
+    string beat_name;
+    string count_name;
+    bit [27:0] acks;
+    bit [27:0] credits;
+    int first;
+    int window_latency;
+    int window_phase;
+    int target;
     int round_trip;
     int rule_reset;
     int epochs;
@@ -3149,8 +3231,8 @@
     expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "a stale LINK_ACK and LINK_ERROR while up");
 
     // An old flit whose sequence number fits but whose ack count lies outside the new link's
-    // window: the block reports LINK_ERROR with code 1, counts it and restarts the link. The
-    // beat it carries is still accepted and reaches the ring, closed by an error beat.
+    // window: the block drops it whole, reports LINK_ERROR with code 1, counts it and restarts
+    // the link. No message was open on the ring, so no error beat follows.
     fresh_link();
     for (int i = 0; i < 3; i++)
       void'(send_tx_random(REQUEST, 1));
@@ -3167,29 +3249,259 @@
     hold_down = 1;
     release_offset = 0;
     wait_reset_done();
-    while (peer.state == LINK_UP)
-      @(tick_done);
-    // The peer has dropped the writeback at its clearing, but the block will deliver its
-    // first beat, so the scoreboard expects that beat and an error beat after it.
-    old.lossy = 0;
-    old.cut = 1;
     epochs = block_epochs;
+    start = edge_number;
+    while (!block_up && edge_number - start < 1500)
+      @(tick_done);
+    wait_down_watching_naks(WRITEBACK, 200, naked);
     wait_epoch(epochs + 1, 1500);
     peer.hold_after_first[WRITEBACK] = 0;
     peer.idle_interval = 16;
     if (held_word_edge != held_down_edge)
       fail("bench: the old flit was not sampled at the edge of LINK_REQ_ACK");
-    if (peer.link_errors_seen != errors + 1 || peer.last_error_code != 1)
-      fail($sformatf("expected one LINK_ERROR with code 1 for an old ack count, saw %0d, last code %0d",
-                     peer.link_errors_seen - errors, peer.last_error_code));
     settle(1500);
-    if (old.near_first < 0)
-      fail("the beat of an old flit with an ack count out of window did not reach ring_out");
-    if (score.near_error_beats != near_errors + 1)
-      fail($sformatf("%0d error beats after the old first beat, expected one", score.near_error_beats - near_errors));
-    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 1, "an old flit with an ack count out of window");
+    if (old.near_first >= 0)
+      fail($sformatf("%s, an old flit with an ack count out of window, reached ring_out", old.name()));
+    if (score.near_error_beats != near_errors)
+      fail($sformatf("%0d error beats after an old first beat that was dropped, expected none",
+                     score.near_error_beats - near_errors));
+    expect_window_drop(errors, naked, 1, "an old first beat with an ack count out of window");
     traffic_drains("an old flit with an ack count out of window");
 
+    // OLD FLITS OUT OF WINDOW ON A LINK THAT IS UP
+    // Each is dropped whole: nothing of it reaches the ring, the expected number stays and no
+    // sequence error or nak follows. A message that is open on the ring is closed by an error
+    // beat at the restart. The old flit acks 40 request flits on a link on which the block has
+    // stored none.
+    for (int kind = 0; kind < 3; kind++) begin
+      fresh_link();
+      apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
+      apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
+      errors = peer.link_errors_seen;
+      near_errors = score.near_error_beats;
+      peer.idle_interval = 1000;
+      open = null;
+      if (kind == 0)
+        beat_name = "single";
+      else if (kind == 1)
+        beat_name = "first";
+      else
+        beat_name = "last";
+      if (kind == 2) begin
+        open = send_rx(WRITEBACK, 2);
+        peer.hold_after_first[WRITEBACK] = 1;
+        start = edge_number;
+        while (open.near_first < 0 && edge_number - start < 200)
+          @(tick_done);
+        if (open.near_first < 0)
+          fail("bench: the first beat of the open writeback did not reach ring_out");
+      end
+      old = score.create(WRITEBACK, kind == 0 ? 1 : 2, 40'h00_5000_0050 + 40'(kind));
+      first = injected_edges.size();
+      epochs = block_epochs;
+      inject_flits.push_back(old_flit(old, kind == 2 ? 1 : 0, kind == 2 ? 1 : 0, 28'd40));
+      wait_down_watching_naks(WRITEBACK, 200, naked);
+      if (kind == 0) begin
+        window_latency = block_down_edge - injected_edges[first];
+        window_phase = (injected_edges[first] - align_edge) % 4;
+        note($sformatf("old flit sampled at edge %0d, LINK_ERROR sent at edge %0d", injected_edges[first], block_down_edge));
+      end
+      wait_epoch(epochs, 1500);
+      peer.hold_after_first[WRITEBACK] = 0;
+      peer.idle_interval = 16;
+      settle(1500);
+      if (old.near_first >= 0 || old.near_last >= 0)
+        fail($sformatf("%s, an old flit with an ack count out of window, reached ring_out", old.name()));
+      if (score.near_error_beats != near_errors + (kind == 2 ? 1 : 0))
+        fail($sformatf("%0d error beats after an old %s beat out of window, expected %0d",
+                       score.near_error_beats - near_errors, beat_name, kind == 2 ? 1 : 0));
+      // Two statements, so that no build reads the handle of a one-beat case, where it is null.
+      if (open != null)
+        if (open.near_last >= 0)
+          fail($sformatf("%s was completed on the ring by an old last beat out of window", open.name()));
+      expect_window_drop(errors, naked, sampled_before_down(first),
+                         $sformatf("an old %s beat with an ack count out of window", beat_name));
+      traffic_drains("an old flit with an ack count out of window on a link that is up");
+    end
+
+    // COUNTS ONE BEYOND THE WINDOW
+    // On a fresh link the block has stored no flit, so an ack or a credit count of 1 for any
+    // one channel lies just outside the window while every other count is 0. Each of these
+    // eight one-beat flits carries the expected sequence number and is dropped whole, with
+    // LINK_ERROR code 1, so the window is checked on every channel and for both counts.
+    for (int kind = 0; kind < 8; kind++) begin
+      acks = 28'd0;
+      credits = 28'd0;
+      if (kind < 4) begin
+        acks[7*kind +: 7] = 7'd1;
+        count_name = $sformatf("an ack count of channel %0d", kind);
+      end else begin
+        credits[7*(kind - 4) +: 7] = 7'd1;
+        count_name = $sformatf("a credit count of channel %0d", kind - 4);
+      end
+      fresh_link();
+      apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
+      apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
+      errors = peer.link_errors_seen;
+      near_errors = score.near_error_beats;
+      peer.idle_interval = 1000;
+      old = score.create(WRITEBACK, 1, 40'h00_5000_0060 + 40'(kind));
+      first = injected_edges.size();
+      epochs = block_epochs;
+      inject_flits.push_back(window_flit(old, 0, acks, credits));
+      wait_down_watching_naks(WRITEBACK, 200, naked);
+      wait_epoch(epochs, 1500);
+      peer.idle_interval = 16;
+      settle(1500);
+      if (old.near_first >= 0)
+        fail($sformatf("%s, an old flit with %s one beyond the window, reached ring_out", old.name(), count_name));
+      if (score.near_error_beats != near_errors)
+        fail($sformatf("%0d error beats after an old flit with %s one beyond the window, expected none",
+                       score.near_error_beats - near_errors, count_name));
+      expect_window_drop(errors, naked, sampled_before_down(first),
+                         $sformatf("an old flit with %s one beyond the window", count_name));
+      traffic_drains($sformatf("an old flit with %s one beyond the window", count_name));
+    end
+
+    // Old flits 5 and 6 of one channel, both out of window, where 5 is expected: neither is a
+    // sequence error and no nak goes out before the restart. A later old flit with counts
+    // inside the window on the new link is still a gap.
+    fresh_link();
+    peer.idle_interval = 1000;
+    repeat (5) void'(send_rx(WRITEBACK, 1));
+    settle(1000);
+    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
+    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
+    errors = peer.link_errors_seen;
+    old = score.create(WRITEBACK, 1, 40'h00_5000_0060);
+    later = score.create(WRITEBACK, 1, 40'h00_5000_0061);
+    first = injected_edges.size();
+    epochs = block_epochs;
+    inject_flits.push_back(old_flit(old, 0, 5, 28'd40));
+    inject_flits.push_back(old_flit(later, 0, 6, 28'd40));
+    wait_down_watching_naks(WRITEBACK, 200, naked);
+    if (injected_edges.size() - first != 2 || injected_edges[first + 1] != injected_edges[first] + 2)
+      fail("bench: the old flits 5 and 6 were not delivered in consecutive flit cycles");
+    wait_epoch(epochs, 1500);
+    settle(1500);
+    if (old.near_first >= 0 || later.near_first >= 0)
+      fail("an old flit 5 or 6 with an ack count out of window reached ring_out");
+    expect_window_drop(errors, naked, sampled_before_down(first), "old flits 5 and 6 out of window");
+    cycles(20);
+    old = score.create(WRITEBACK, 1, 40'h00_5000_0062);
+    inject_flits.push_back(old_flit(old, 0, 7, 28'd0));
+    epochs = block_epochs;
+    nak_edge = -1;
+    start = edge_number;
+    while (edge_number - start < 80) begin
+      @(tick_done);
+      if (nak_edge < 0 && flit_tx_valid === 1'b1 && flit_tx_data[359 + WRITEBACK] === 1'b1)
+        nak_edge = edge_number;
+    end
+    peer.idle_interval = 16;
+    if (nak_edge < 0)
+      fail("block did not nak an old flit 7 with counts inside the window");
+    if (block_epochs != epochs || !block_up)
+      fail("block left the link for an old flit with counts inside the window");
+    settle(1000);
+    if (old.near_first >= 0)
+      fail($sformatf("%s, an old flit with a sequence gap, reached ring_out", old.name()));
+    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 1, "an old flit 7 with counts inside the window");
+    expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, sampled_before_down(first), "an old flit 7 with counts inside the window");
+    traffic_drains("old flits 5, 6 and 7");
+
+    // The expected number stays: the peer's own flit 5, one flit cycle after an old flit 5 out
+    // of window and before the restart, is accepted. The adapter takes no block flit meanwhile,
+    // because the block's ack now covers a flit that the peer did not send.
+    fresh_link();
+    peer.idle_interval = 1000;
+    repeat (5) void'(send_rx(WRITEBACK, 1));
+    settle(1000);
+    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
+    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
+    errors = peer.link_errors_seen;
+    old = score.create(WRITEBACK, 1, 40'h00_5000_0070);
+    later = score.create(WRITEBACK, 1, 40'h00_5000_0071);
+    score.rx_queue(later);
+    first = injected_edges.size();
+    epochs = block_epochs;
+    ready_forced_low = 1;
+    inject_flits.push_back(old_flit(old, 0, 5, 28'd40));
+    inject_flits.push_back(old_flit(later, 0, 5, 28'd0));
+    wait_down_watching_naks(WRITEBACK, 200, naked);
+    ready_forced_low = 0;
+    if (injected_edges.size() - first != 2 || injected_edges[first + 1] >= block_down_edge)
+      fail("bench: the in-window flit 5 was not sampled before the restart");
+    wait_epoch(epochs, 1500);
+    peer.idle_interval = 16;
+    settle(1500);
+    if (old.near_first >= 0)
+      fail($sformatf("%s, an old flit with an ack count out of window, reached ring_out", old.name()));
+    if (later.near_first < 0)
+      fail("a flit 5 with counts inside the window after an old flit 5 out of window was not accepted");
+    expect_window_drop(errors, naked, 1, "an old flit 5 out of window, then flit 5 inside it");
+    traffic_drains("an old flit 5 out of window, then flit 5 inside it");
+
+    // The same old flit sampled at the edge of the LINK_ACK that brings the block up after a
+    // restart of the peer: it is checked as a flit of the new link and dropped whole.
+    fresh_link();
+    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
+    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
+    errors = peer.link_errors_seen;
+    near_errors = score.near_error_beats;
+    peer.idle_interval = 1000;
+    old = score.create(WRITEBACK, 1, 40'h00_5000_0080);
+    ack_flit = old_flit(old, 0, 0, 28'd40);
+    inject_on_ack = 1;
+    first = injected_edges.size();
+    epochs = block_epochs;
+    peer.restart();
+    wait_epoch(epochs, 1000);
+    wait_down_watching_naks(WRITEBACK, 200, naked);
+    if (injected_edges.size() - first != 1 || injected_edges[first] != block_up_edge)
+      fail("bench: the old flit was not sampled at the edge at which the block came up");
+    else
+      note($sformatf("old flit sampled at edge %0d, where the block came up", block_up_edge));
+    wait_epoch(epochs + 1, 1500);
+    peer.idle_interval = 16;
+    settle(1500);
+    if (old.near_first >= 0)
+      fail($sformatf("%s, sampled as the link came up with an ack count out of window, reached ring_out", old.name()));
+    if (score.near_error_beats != near_errors)
+      fail($sformatf("%0d error beats after an old flit dropped as the link came up", score.near_error_beats - near_errors));
+    expect_window_drop(errors, naked, 1, "an old flit out of window sampled as the link came up");
+    traffic_drains("an old flit out of window sampled as the link came up");
+
+    // Two of them, the second sampled at the edge at which the restart for the first takes
+    // effect. The block is down from that edge, so the second is dropped without a count.
+    fresh_link();
+    apb_write(ADDRESS_PROTOCOL_ERROR_COUNT, 0);
+    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
+    errors = peer.link_errors_seen;
+    peer.idle_interval = 1000;
+    old = score.create(WRITEBACK, 1, 40'h00_5000_0090);
+    later = score.create(WRITEBACK, 1, 40'h00_5000_0091);
+    target = edge_number + 20;
+    while ((target - align_edge) % 4 != window_phase)
+      target++;
+    first = injected_edges.size();
+    epochs = block_epochs;
+    timed_flits.push_back(old_flit(old, 0, 0, 28'd40));
+    timed_edges.push_back(target);
+    timed_flits.push_back(old_flit(later, 0, 0, 28'd40));
+    timed_edges.push_back(target + window_latency);
+    wait_down_watching_naks(WRITEBACK, 200, naked);
+    wait_epoch(epochs, 1500);
+    peer.idle_interval = 16;
+    if (injected_edges.size() - first != 2 || injected_edges[first + 1] != block_down_edge)
+      fail($sformatf("bench: the second old flit was not sampled at the edge at which the block left the link (%0d)",
+                     block_down_edge));
+    settle(1500);
+    if (old.near_first >= 0 || later.near_first >= 0)
+      fail("an old flit with an ack count out of window reached ring_out");
+    expect_window_drop(errors, naked, 1, "a second old flit out of window sampled as the restart takes effect");
+    traffic_drains("a second old flit out of window sampled as the restart takes effect");
+
     // L2 broken where the block can see it. With 20 core cycles of adapter latency each way
     // (a round trip of 44), the block answers the peer's restart with LINK_REQ_ACK and is reset
     // for 16 core cycles. The peer's LINK_ACK to that answer reaches the block after its new
