diff -ruN a/tb/ioa_peer_pkg.sv b/tb/ioa_peer_pkg.sv
--- a/tb/ioa_peer_pkg.sv	2026-12-21 08:41:04.244610186 +0000
+++ b/tb/ioa_peer_pkg.sv	2026-12-21 08:48:42.496013674 +0000
@@ -28,6 +28,11 @@
     int last_error_edge;
     int last_request_edge;
 
+    // SIDEBAND INPUT REGISTER
+    // A word sampled at one sideband edge is acted on at the next, as in the block.
+    bit [31:0] input_words [$];
+    int input_edges [$];
+
     // SCRIPTED SIDEBAND
     // While scripted, link state still follows the words in both directions, but every
     // word sent comes from the script and none is queued in reply.
@@ -254,6 +259,8 @@
         far_mid[c] = 0;
       end
       words.delete();
+      input_words.delete();
+      input_edges.delete();
       got_ack = 0;
       sent_ack = 0;
       answer_request = 0;
@@ -269,6 +276,46 @@
       request_done = 1;
     endfunction
 
+    function void sample_word(bit [31:0] word, int edge_number);
+      input_words.push_back(word);
+      input_edges.push_back(edge_number);
+    endfunction
+
+    // Words sampled a sideband cycle or more before the edge.
+    function void act_on_words(int edge_number);
+      while (input_edges.size() > 0 && input_edges[0] + 4 <= edge_number) begin
+        bit [31:0] word;
+        int sampled;
+        word = input_words.pop_front();
+        sampled = input_edges.pop_front();
+        receive_word(word, sampled);
+      end
+    endfunction
+
+    // The state that a flit sampled now is checked against: the one the link takes once the
+    // words already sampled have been acted on.
+    function bit receiving();
+      int next_state;
+      bit ack;
+      next_state = state;
+      ack = got_ack;
+      foreach (input_words[i]) begin
+        bit [3:0] kind;
+        kind = input_words[i][31:28];
+        if (kind < LINK_REQ || kind > LINK_REQ_ACK)
+          continue;
+        if (next_state == LINK_UP) begin
+          if (kind != LINK_ACK)
+            next_state = LINK_CLEARING;
+        end else if (next_state == LINK_DOWN) begin
+          ack = kind != LINK_REQ;
+          if (kind == LINK_REQ_ACK || (ack && sent_ack))
+            next_state = LINK_UP;
+        end
+      end
+      return next_state == LINK_UP;
+    endfunction
+
     function void receive_word(bit [31:0] word, int edge_number);
       bit [3:0] kind;
       kind = word[31:28];
@@ -379,7 +426,7 @@
         fail("block flit has nonzero reserved bits 495:391");
       if (!flit[320] && flit[330:0] != 0)
         fail("block ack-only flit has nonzero bits 330:0");
-      if (state != LINK_UP) begin
+      if (!receiving()) begin
         dropped_down++;
         return;
       end
diff -ruN a/tb/viseu_ioa_tb.sv b/tb/viseu_ioa_tb.sv
--- a/tb/viseu_ioa_tb.sv	2026-12-21 08:41:04.244817303 +0000
+++ b/tb/viseu_ioa_tb.sv	2026-12-21 09:21:26.043452672 +0000
@@ -153,12 +153,21 @@
   int  ring_credits_after_reset [4];
 
   // BLOCK LINK STATE AS SEEN AT THE PORTS
+  // block_up is the state that the flit port follows. The block acts on a sideband word at
+  // the sideband edge after the one that samples it, and checks a flit sampled at edge e
+  // against the state it takes at the first sideband edge after e.
   bit  block_up;
   bit  block_sent_ack;
   bit  block_got_ack;
+  bit  block_in_down;
   int  block_down_edge;
+  int  block_up_sampled;
   int  block_epochs;
   bit  flits_forbidden;
+  bit [31:0] block_input_words [$];
+  int  block_input_edges [$];
+  int  answer_due_edge;
+  bit [31:0] answer_due;
 
   // FLIT OFFERS AT THE ADAPTER
   // One entry per flit edge: flit_tx_valid, flit_tx_ready and the flit as that edge samples
@@ -214,6 +223,8 @@
   bit [31:0] sideband_inject_word;
 
   // WHAT THE BLOCK RECEIVED
+  bit [511:0] mirror_flits [$];
+  int  mirror_due [$];
   int  mirror_expected [4];
   int  mirror_gaps;
   int  bad_crc_delivered;
@@ -228,6 +239,11 @@
   int  block_ack_only_seen;
   int  block_ack_only_edges [$];
   bit [31:0] block_words [$];
+  int  block_word_edges [$];
+  int  peer_word_edges [16];
+  bit  peer_words_held;
+  bit  first_flit_armed;
+  int  first_flit_edge;
 
   // TRAFFIC
   bit  generate_tx [4];
@@ -266,6 +282,12 @@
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
@@ -283,9 +305,9 @@
   bit [31:0] last_down_sent;
   int  acks_sampled;
   int  ack_sampled_edge;
-  bit  ack_sampled_up;
-  bit  ack_sampled_sent;
-  int  ack_sampled_words;
+  bit  ack_acted_up;
+  bit  ack_acted_sent;
+  int  ack_acted_words;
 
   // RESET FROM THE START
   initial begin
@@ -337,7 +359,11 @@
     block_up = 0;
     block_sent_ack = 0;
     block_got_ack = 0;
+    block_in_down = 0;
     block_down_edge = 0;
+    block_up_sampled = -1;
+    answer_due_edge = -1;
+    answer_due = '0;
     block_epochs = 0;
     flits_forbidden = 0;
     down_ready_forced = 0;
@@ -378,6 +404,11 @@
     bad_crc_delivered = 0;
     naks_delivered = 0;
     block_ack_only_seen = 0;
+    peer_words_held = 0;
+    first_flit_armed = 0;
+    first_flit_edge = -1;
+    for (int t = 0; t < 16; t++)
+      peer_word_edges[t] = -1;
     line_pool = 0;
     line_base = 0;
     for (int c = 0; c < 4; c++) begin
@@ -444,12 +475,16 @@
 
     drive_ring(n);
 
+    block_act_on_words(n);
     if (judging && aligned && !block_reset && n - align_edge >= 4 && (n - align_edge) % 4 == 0)
       word_launched(n);
-    if (aligned && !block_reset && n + 1 - align_edge >= 8 && (n + 1 - align_edge) % 2 == 0)
-      take_flit(n);
+    check_answer(n);
+    mirror_check(n);
+    peer.act_on_words(n);
     if (aligned && !block_reset && n + 1 - align_edge >= 8 && (n + 1 - align_edge) % 4 == 0)
       take_word(n);
+    if (aligned && !block_reset && n + 1 - align_edge >= 8 && (n + 1 - align_edge) % 2 == 0)
+      take_flit(n);
     if (aligned && !block_reset && n - align_edge >= 6 && (n - align_edge) % 2 == 0)
       drive_flit(n);
     else if (!aligned || block_reset)
@@ -514,6 +549,10 @@
       ring.enter_reset();
       aligned = 0;
       block_went_down(n + 1);
+      block_in_down = 0;
+      block_input_words.delete();
+      block_input_edges.delete();
+      answer_due_edge = -1;
     end
     if (reset_hold > 0) begin
       reset_drive = 1'b0;
@@ -694,6 +733,7 @@
     block_up = 0;
     block_sent_ack = 0;
     block_got_ack = 0;
+    block_in_down = 0;
     block_down_edge = at_edge;
     down_offer_edge = -1;
     i = find_offer(at_edge);
@@ -718,6 +758,10 @@
   function automatic void block_check_up(int at_edge);
     if (!block_up && block_sent_ack && block_got_ack) begin
       block_up = 1;
+      block_in_down = 0;
+      block_up_edge = at_edge;
+      // The word that completes the exchange was sampled one sideband cycle earlier.
+      block_up_sampled = at_edge - 4;
       block_epochs++;
       note($sformatf("block link up at edge %0d", at_edge));
       for (int c = 0; c < 4; c++) begin
@@ -732,6 +776,7 @@
 
   function automatic void block_word_sent(bit [31:0] word, int at_edge);
     block_words.push_back(word);
+    block_word_edges.push_back(at_edge);
     if (!block_up && word[31:28] == LINK_ACK && !block_got_ack)
       fail("block sent LINK_ACK before it had received an acknowledgement");
     if (!block_up && word[31:28] == LINK_REQ_ACK && block_got_ack)
@@ -746,9 +791,77 @@
       LINK_ACK, LINK_REQ_ACK: if (!block_up) block_sent_ack = 1;
       default: ;
     endcase
+    // LINK_REQ and LINK_REQ_ACK leave only in down
+    if (word[31:28] == LINK_REQ || word[31:28] == LINK_REQ_ACK)
+      block_in_down = 1;
     block_check_up(at_edge);
   endfunction
 
+  // A word sampled at edge e, which the block acts on at edge e + 4.
+  function automatic void block_word_sampled(bit [31:0] word, int at_edge);
+    block_input_words.push_back(word);
+    block_input_edges.push_back(at_edge);
+  endfunction
+
+  function automatic bit takes_link_down(bit [31:0] word);
+    if (word[31:28] >= LINK_REQ && word[31:28] <= LINK_REQ_ACK && word[7:0] != 8'd64)
+      return 1;
+    return word[31:28] == LINK_REQ || word[31:28] == LINK_REQ_ACK;
+  endfunction
+
+  // Whether a word already sampled takes the link down at edge e.
+  function automatic bit block_leaving_at(int e);
+    if (!block_up)
+      return 0;
+    foreach (block_input_edges[i])
+      if (block_input_edges[i] + 4 == e && takes_link_down(block_input_words[i]))
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void block_act_on_words(int n);
+    while (block_input_edges.size() > 0 && block_input_edges[0] + 4 <= n) begin
+      bit [31:0] word;
+      int sampled;
+      word = block_input_words.pop_front();
+      sampled = block_input_edges.pop_front();
+      if (adapter_model && word[31:28] == LINK_ACK) begin
+        ack_acted_up = block_up;
+        ack_acted_sent = block_sent_ack;
+        ack_acted_words = block_words.size();
+      end
+      expect_answer(word, sampled + 4);
+      block_word_received(word, sampled + 4);
+    end
+  endfunction
+
+  // In down, a request is answered at the edge at which the block acts on it.
+  function automatic void expect_answer(bit [31:0] word, int at_edge);
+    if (!block_in_down || block_up || word[31:28] < LINK_REQ || word[31:28] > LINK_REQ_ACK)
+      return;
+    answer_due_edge = at_edge;
+    if (word[7:0] != 8'd64)
+      answer_due = sideband_word(LINK_ERROR, 8'd2);
+    else if (word[31:28] == LINK_REQ_ACK)
+      answer_due = sideband_word(LINK_ACK, 8'd64);
+    else if (word[31:28] == LINK_REQ)
+      answer_due = sideband_word(LINK_REQ_ACK, 8'd64);
+    else
+      answer_due_edge = -1;
+  endfunction
+
+  function automatic void check_answer(int n);
+    if (answer_due_edge != n)
+      return;
+    answer_due_edge = -1;
+    if (block_reset || !aligned)
+      return;
+    if (sb_tx_valid !== 1'b1)
+      fail($sformatf("block did not answer in down at edge %0d, expected %s", n, word_name(answer_due)));
+    else if (sb_tx_data !== answer_due)
+      fail($sformatf("block answered with %s at edge %0d, expected %s", word_name(sb_tx_data), n, word_name(answer_due)));
+  endfunction
+
   // A link word with a wrong depth is a protocol error, which sends the block to clearing.
   function automatic void block_word_received(bit [31:0] word, int at_edge);
     if (word[31:28] >= LINK_REQ && word[31:28] <= LINK_REQ_ACK && word[7:0] != 8'd64) begin
@@ -959,14 +1072,31 @@
     flit_rx_valid = valid;
     flit_rx_data = valid ? flit : filler;
     flit_tx_ready = adapter_ready();
-    if (down_ready_forced && !block_up && block_down_edge == n + 2)
+    if (down_ready_forced && block_leaving_at(n + 2))
       flit_tx_ready = down_ready_value;
     if (valid && flit[320] && flit[319:256] == watch_header && watch_edge < 0)
       watch_edge = n + 2;
+    if (valid && flit[320] && first_flit_armed) begin
+      first_flit_armed = 0;
+      first_flit_edge = n + 2;
+    end
 
     if (valid && damaged) begin
       bad_crc_delivered++;
-    end else if (valid && block_up) begin
+    end else if (valid) begin
+      mirror_flits.push_back(flit);
+      mirror_due.push_back(n + 6 - (n + 2 - align_edge) % 4);
+    end
+  endfunction
+
+  // Flits sampled by the block, each once the state it is checked against is known.
+  function automatic void mirror_check(int n);
+    while (mirror_due.size() > 0 && mirror_due[0] <= n) begin
+      bit [511:0] flit;
+      flit = mirror_flits.pop_front();
+      void'(mirror_due.pop_front());
+      if (!block_up)
+        continue;
       for (int c = 0; c < 4; c++)
         if (flit[359 + c])
           naks_delivered++;
@@ -998,7 +1128,7 @@
     if (adapter_model)
       adapter_take_word(sb_tx_data, n + 1);
     else
-      peer.receive_word(sb_tx_data, n + 1);
+      peer.sample_word(sb_tx_data, n + 1);
   endfunction
 
   function automatic void drive_word(int n);
@@ -1011,6 +1141,11 @@
       sb_rx_valid = 1'b0;
       return;
     end
+    if (peer_words_held) begin
+      sb_rx_valid = 1'b0;
+      sb_rx_data = next_random();
+      return;
+    end
     word = peer.sideband_cycle();
     if (sideband_inject && !word[32] && (!inject_when_down || (!block_up && block_sent_ack))) begin
       sideband_inject = 0;
@@ -1023,7 +1158,8 @@
       sb_rx_data = next_random();
     if (word[32]) begin
       note($sformatf("peer sends %s", word_name(word[31:0])));
-      block_word_received(word[31:0], n + 4);
+      peer_word_edges[word[31:28]] = n + 4;
+      block_word_sampled(word[31:0], n + 4);
     end
   endfunction
 
@@ -1611,6 +1747,9 @@
     bit slverr;
     bit first;
     bit aborted;
+    int words_before;
+    int epochs;
+    int answer;
     power_on(5, 0);
     apb_write(ADDRESS_REPLAY_TIMEOUT, 32'h0AB);
     apb_write(ADDRESS_IDLE_ACK_INTERVAL, 32'h1A);
@@ -1706,6 +1845,41 @@
     cycles(200);
     traffic(0, 0);
     settle(2000);
+
+    // BOTH DIES RESET
+    // The peer's LINK_REQ is sampled at edge 12 after div_align. The interface fixes the
+    // sideband phase only from edge 8, and the block's sideband domain can leave reset as late
+    // as that edge, so edge 12 ends the first sideband cycle in which the block must take a
+    // word. div_align comes 4 to 7 edges after the reset, to meet every phase of the divider.
+    for (int delay = 4; delay <= 7; delay++) begin
+      words_before = block_words.size();
+      epochs = block_epochs;
+      request_reset(24, 0, delay);
+      while (!block_reset)
+        @(tick_done);
+      peer.core_reset();
+      peer.request_wait = 1;
+      wait_reset_done();
+      wait_epoch(epochs, 800);
+
+      answer = -1;
+      for (int i = words_before; i < block_words.size() && answer < 0; i++)
+        if (block_words[i][31:28] == LINK_REQ_ACK)
+          answer = block_word_edges[i];
+      if (peer_word_edges[LINK_REQ] != align_edge + 12)
+        fail($sformatf("bench: the peer's LINK_REQ was sampled at edge %0d, expected %0d",
+                       peer_word_edges[LINK_REQ], align_edge + 12));
+      else if (answer < 0)
+        fail($sformatf("block did not answer a LINK_REQ sampled at edge %0d, 12 after div_align", align_edge + 12));
+      else
+        $display("summary: both dies reset, div_align %0d after: LINK_REQ sampled at div_align + 12, LINK_REQ_ACK at + %0d",
+                 delay, answer - align_edge);
+
+      traffic(1, 1);
+      cycles(100);
+      traffic(0, 0);
+      settle(2000);
+    end
   endtask
 
   // APB RESET
@@ -1802,6 +1976,34 @@
     expect_read(ADDRESS_LINK_RESET_COUNT, 1, "link restarts across APB resets");
     expect_read(ADDRESS_CRC_ERROR_COUNT, 0, "CRC errors across APB resets");
     expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "protocol errors across APB resets");
+
+    // PEER LINK_REQ AFTER AN APB RESET
+    // The peer restarts during an APB reset, and its LINK_REQ is held until the first sideband
+    // cycle after apb_rst_n rises. The APB reset leaves the link alone, so the block must leave
+    // the link one sideband cycle after it samples the word.
+    epochs = block_epochs;
+    peer_words_held = 1;
+    peer.restart();
+    @(posedge apb_clk);
+    #1;
+    apb_rst_n = 1'b0;
+    repeat (4) @(posedge apb_clk);
+    #1;
+    apb_rst_n = 1'b1;
+    peer_words_held = 0;
+    released = next_aligned_edge(edge_number + 1) + 4;
+    wait_epoch(epochs, 800);
+
+    if (peer_word_edges[LINK_REQ] != released)
+      fail($sformatf("bench: the peer's LINK_REQ was sampled at edge %0d, expected %0d",
+                     peer_word_edges[LINK_REQ], released));
+    else if (block_down_edge != released + 4)
+      fail($sformatf("block left the link at edge %0d for a LINK_REQ sampled at edge %0d", block_down_edge, released));
+    else
+      $display("summary: LINK_REQ sampled at edge %0d, first after an APB reset; block down at edge %0d, up at edge %0d",
+               released, block_down_edge, block_up_edge);
+    settle(2000);
+    expect_read(ADDRESS_LINK_RESET_COUNT, 2, "a peer LINK_REQ right after an APB reset");
   endtask
 
   // DIV_ALIGN
@@ -2097,6 +2299,7 @@
   // LINK RESETS
   task automatic test_link_reset();
     Message held [4];
+    Message waiting [$];
     Message writeback_sent;
     Message snoop_sent;
     Message writeback_x;
@@ -2110,6 +2313,12 @@
     int words_before;
     int epochs;
     int near_errors;
+    int naks_sent;
+    int naks_received;
+    int gaps;
+    int dropped;
+    int replays;
+    int beats;
     power_on(6, 0);
     cycles(50);
 
@@ -2480,6 +2689,49 @@
       void'(send_rx(c, 1));
     settle(1500);
     expect_read(ADDRESS_LINK_RESET_COUNT, 1, "link restarts after a stale LINK_ACK");
+
+    // PEER COMPLETES THE EXCHANGE WITH TRAFFIC WAITING
+    // Two messages of two beats wait on every channel in each direction while the link
+    // restarts. The peer's first flit is sampled with its LINK_ACK, the earliest edge that
+    // adapter ordering allows, and the block must take it as the first flit of the new link.
+    apb_write(ADDRESS_SEQUENCE_ERROR_COUNT, 0);
+    apb_write(ADDRESS_REPLAY_COUNT, 0);
+    naks_sent = peer.naks_sent;
+    naks_received = peer.naks_received;
+    gaps = peer.gaps;
+    dropped = peer.dropped_down;
+    replays = peer.replays;
+    epochs = block_epochs;
+    peer.restart();
+    while (block_up)
+      @(tick_done);
+    first_flit_armed = 1;
+    for (int c = 0; c < 4; c++)
+      for (int i = 0; i < 2; i++) begin
+        waiting.push_back(send_tx_random(c, 2));
+        waiting.push_back(send_rx(c, 2));
+      end
+    wait_epoch(epochs, 800);
+    settle(1500);
+
+    beats = 0;
+    foreach (waiting[i]) begin
+      beats += waiting[i].beats;
+      if (waiting[i].far_last < 0 && waiting[i].near_last < 0)
+        fail($sformatf("%s, waiting while the peer completed the exchange, was not delivered", waiting[i].name()));
+    end
+    if (first_flit_edge != peer_word_edges[LINK_ACK])
+      fail($sformatf("bench: the peer's first flit was sampled at edge %0d, its LINK_ACK at edge %0d",
+                     first_flit_edge, peer_word_edges[LINK_ACK]));
+    if (peer.naks_received != naks_received)
+      fail($sformatf("block sent %0d naks after the peer completed the exchange", peer.naks_received - naks_received));
+    if (peer.naks_sent != naks_sent || peer.gaps != gaps || peer.dropped_down != dropped || peer.replays != replays)
+      fail($sformatf("peer saw %0d gaps, dropped %0d block flits as down, sent %0d naks and made %0d replays",
+                     peer.gaps - gaps, peer.dropped_down - dropped, peer.naks_sent - naks_sent, peer.replays - replays));
+    expect_read(ADDRESS_SEQUENCE_ERROR_COUNT, 0, "a flit sampled with the LINK_ACK that completes the exchange");
+    expect_read(ADDRESS_REPLAY_COUNT, 0, "a flit sampled with the LINK_ACK that completes the exchange");
+    $display("summary: %0d beats waiting, peer LINK_ACK and first flit sampled at edge %0d, block up at edge %0d, %0d naks",
+             beats, first_flit_edge, block_up_edge, (peer.naks_received - naks_received) + (peer.naks_sent - naks_sent));
   endtask
 
   // REGISTERS
@@ -2698,10 +2950,21 @@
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
@@ -2732,7 +2995,7 @@
           held_up_delivered++;
           held_up_edge = n + 1;
         end
-        peer.receive_word(word, n + 1);
+        peer.sample_word(word, n + 1);
         while (!hold_up && held_up_assigned == 0 && held_up.size() > 0) begin
           peer.receive_flit(held_up.pop_front(), 0);
           void'(held_up_take.pop_front());
@@ -2753,6 +3016,11 @@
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
@@ -2789,12 +3057,9 @@
       if (word[31:28] == LINK_ACK) begin
         acks_sampled++;
         ack_sampled_edge = n + 1;
-        ack_sampled_up = block_up;
-        ack_sampled_sent = block_sent_ack;
-        ack_sampled_words = block_words.size();
       end
       note($sformatf("block samples %s at edge %0d", word_name(word), n + 1));
-      block_word_received(word, n + 1);
+      block_word_sampled(word, n + 1);
     end
   endfunction
 
@@ -2866,16 +3131,77 @@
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
   // broken in ways that the block can see. The adapter adds 8 core cycles each way to the
-  // sideband, so a round trip, from the edge at which the adapter takes a word from sb_tx to
-  // the edge at which the block samples the peer's answer, is 20 core cycles.
+  // sideband, and the peer answers a word one sideband cycle after it samples it, so a round
+  // trip, from the edge at which the adapter takes a word from sb_tx to the edge at which the
+  // block samples the peer's answer, is 2 x 8 + 8 = 24 core cycles, and a core reset at the
+  // limit lasts 25. Release 1.0, whose agents answered at the sampling edge, had 20 and 21.
   task automatic test_link_rules();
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
@@ -2905,7 +3231,7 @@
     measured_round_trip = -1;
     last_up_taken_edge = -1;
     last_down_sent_edge = -1;
-    round_trip = 4 + 2 * sb_latency;
+    round_trip = 8 + 2 * sb_latency;
     rule_reset = round_trip + 1;
     power_on(4, 0);
     if (measured_round_trip != round_trip)
@@ -2941,7 +3267,7 @@
       fail("the snoop behind the lost writeback stayed held after the exchange");
     traffic_drains("L1 with the block as agent A");
 
-    // L1, the block as agent B. The block is reset for 21 core cycles, and the peer, still up,
+    // L1, the block as agent B. The block is reset for 25 core cycles, and the peer, still up,
     // sends the first beat of a writeback as flit 0 of a link that has carried nothing else,
     // with every count zero, so it would fit the block's next link. The adapter delivers it
     // one flit edge before the peer's LINK_REQ_ACK, while the block is still down.
@@ -2977,7 +3303,7 @@
 
     // L2, the block as agent A. Both sides are reset and their LINK_REQs cross. The block
     // answers the peer's with LINK_REQ_ACK and is reset again as soon as the adapter has
-    // taken it, for 21 core cycles. The peer's LINK_REQ_ACK and its LINK_ACK to the block's
+    // taken it, for 25 core cycles. The peer's LINK_REQ_ACK and its LINK_ACK to the block's
     // answer reach the block's port while core_rst_n is low; the LINK_ACK one edge before
     // the last low edge. The peer, up alone, sends a writeback flit, which the adapter holds
     // until just ahead of its answer to the block's next LINK_REQ.
@@ -3027,7 +3353,7 @@
     traffic_drains("L2 with the block as agent A");
 
     // L2, the block as agent B. Both sides are reset and their LINK_REQs cross. The peer
-    // answers the block's with LINK_REQ_ACK and is reset again for 21 core cycles from the
+    // answers the block's with LINK_REQ_ACK and is reset again for 25 core cycles from the
     // edge after the one at which its adapter takes that word. The block's LINK_REQ_ACK and
     // LINK_ACK reach the peer in its reset, the LINK_ACK one edge before its last. The block
     // is up meanwhile and sends a writeback on that link, which the adapter holds until just
@@ -3149,8 +3475,8 @@
     expect_read(ADDRESS_PROTOCOL_ERROR_COUNT, 0, "a stale LINK_ACK and LINK_ERROR while up");
 
     // An old flit whose sequence number fits but whose ack count lies outside the new link's
-    // window: the block reports LINK_ERROR with code 1, counts it and restarts the link. The
-    // beat it carries is still accepted and reaches the ring, closed by an error beat.
+    // window: the block drops it whole, reports LINK_ERROR with code 1, counts it and restarts
+    // the link. No message was open on the ring, so no error beat follows.
     fresh_link();
     for (int i = 0; i < 3; i++)
       void'(send_tx_random(REQUEST, 1));
@@ -3167,34 +3493,265 @@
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
+    if (injected_edges.size() - first != 1 || injected_edges[first] != block_up_sampled)
+      fail("bench: the old flit was not sampled with the word that brought the block up");
+    else
+      note($sformatf("old flit sampled at edge %0d with the word that brought the block up at edge %0d",
+                     block_up_sampled, block_up_edge));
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
-    // (a round trip of 44), the block answers the peer's restart with LINK_REQ_ACK and is reset
-    // for 16 core cycles. The peer's LINK_ACK to that answer reaches the block after its new
-    // LINK_REQ, while it is down with no acknowledgement sent: the block neither answers it nor
-    // goes up, and the peer's answer to the LINK_REQ brings the link up once.
+    // (a round trip of 2 x 20 + 8 = 48), the block answers the peer's restart with LINK_REQ_ACK
+    // and is reset for 16 core cycles. The peer's LINK_ACK to that answer reaches the block
+    // after its new LINK_REQ, while it is down with no acknowledgement sent: the block neither
+    // answers it nor goes up, and the peer's answer to the LINK_REQ brings the link up once.
     fresh_link();
     sb_latency = 20;
     peer.restart();
@@ -3211,13 +3768,13 @@
     wait_epoch(epochs, 1000);
     if (acks_sampled == acks_before)
       fail("bench: the stale LINK_ACK did not reach the block after its reset");
-    else if (ack_sampled_up || ack_sampled_sent)
-      fail("bench: the stale LINK_ACK reached the block after it had sent an acknowledgement");
-    else if (ack_sampled_words == 0 || block_words[ack_sampled_words - 1][31:28] != LINK_REQ)
-      fail("bench: the stale LINK_ACK reached the block before its LINK_REQ after the reset");
-    else if (block_words.size() != ack_sampled_words + 1 || block_words[ack_sampled_words][31:28] != LINK_ACK)
+    else if (ack_acted_up || ack_acted_sent)
+      fail("bench: the block acted on the stale LINK_ACK after it had sent an acknowledgement");
+    else if (ack_acted_words == 0 || block_words[ack_acted_words - 1][31:28] != LINK_REQ)
+      fail("bench: the block acted on the stale LINK_ACK before its LINK_REQ after the reset");
+    else if (block_words.size() != ack_acted_words + 1 || block_words[ack_acted_words][31:28] != LINK_ACK)
       fail($sformatf("after a stale LINK_ACK the block sent %0d words, expected only its LINK_ACK to the peer's LINK_REQ_ACK",
-                     block_words.size() - ack_sampled_words));
+                     block_words.size() - ack_acted_words));
     else
       note($sformatf("stale LINK_ACK sampled at edge %0d, %0d edges after core_rst_n rose, the block down with no acknowledgement sent",
                      ack_sampled_edge, ack_sampled_edge - reset_end_edge));
