`timescale 1ns/1ps

package ioa_peer_pkg;

  import ioa_bench_pkg::*;

  class Peer;
    Scoreboard score;
    int replay_timeout;
    int idle_interval;

    // LINK CONTROL
    int state;
    int epoch;
    bit got_ack;
    bit sent_ack;
    bit answer_request;
    bit report_error;
    bit request_done;
    int request_wait;
    bit clearing_done;
    bit core_reset_seen;
    bit [31:0] words [$];
    int words_received [16];
    int link_errors_seen;
    bit [7:0] last_error_code;
    bit [7:0] own_error_code;
    int last_error_edge;
    int last_request_edge;

    // SIDEBAND INPUT REGISTER
    // A word sampled at one sideband edge is acted on at the next, as in the block.
    bit [31:0] input_words [$];
    int input_edges [$];

    // SCRIPTED SIDEBAND
    // While scripted, link state still follows the words in both directions, but every
    // word sent comes from the script and none is queued in reply.
    bit scripted;
    bit [31:0] script [$];

    // TRANSMIT
    Message source [4][$];
    int next_seq [4];
    int acked [4];
    int credit [4];
    Message pending_message [4][$];
    int pending_beat [4][$];
    bit replaying [4];
    int replay_index [4];
    int timer [4];
    int round_robin;
    int replay_robin;
    int idle;
    bit hold [4];
    bit hold_after_first [4];
    bit bad_ack_request;
    int bad_credit_request;
    int duplicate_request;
    Message last_acked_message [4];
    int last_acked_beat [4];

    // RECEIVE
    int expected [4];
    int acks_sent [4];
    int delivered [4];
    bit [320:0] buffer [4][$];
    bit nak_outstanding [4];
    bit nak_waiting [4];
    bit duplicate_seen;
    bit far_mid [4];
    bit far_hold [4];

    // STATISTICS
    int naks_received;
    int naks_sent;
    int crc_errors;
    int gaps;
    int duplicates;
    int replays;
    int timeouts;
    int ack_only_sent;
    int flits_sent;
    int flits_received;
    int ack_only_received;
    int accepted;
    int dropped_down;

    function new(Scoreboard score);
      this.score = score;
      replay_timeout = 256;
      idle_interval = 16;
      state = LINK_DOWN;
      epoch = 0;
      got_ack = 0;
      sent_ack = 0;
      answer_request = 0;
      report_error = 0;
      request_done = 0;
      request_wait = 0;
      clearing_done = 0;
      core_reset_seen = 0;
      link_errors_seen = 0;
      last_error_code = 0;
      own_error_code = 0;
      last_error_edge = -1;
      last_request_edge = -1;
      scripted = 0;
      round_robin = 0;
      replay_robin = 0;
      idle = 0;
      bad_ack_request = 0;
      bad_credit_request = 0;
      duplicate_request = 0;
      duplicate_seen = 0;
      naks_received = 0;
      naks_sent = 0;
      crc_errors = 0;
      gaps = 0;
      duplicates = 0;
      replays = 0;
      timeouts = 0;
      ack_only_sent = 0;
      flits_sent = 0;
      flits_received = 0;
      ack_only_received = 0;
      accepted = 0;
      dropped_down = 0;
      for (int t = 0; t < 16; t++)
        words_received[t] = 0;
      for (int c = 0; c < 4; c++) begin
        next_seq[c] = 0;
        acked[c] = 0;
        credit[c] = 0;
        replaying[c] = 0;
        replay_index[c] = 0;
        timer[c] = 0;
        hold[c] = 0;
        hold_after_first[c] = 0;
        last_acked_message[c] = null;
        last_acked_beat[c] = 0;
        expected[c] = 0;
        acks_sent[c] = 0;
        delivered[c] = 0;
        nak_outstanding[c] = 0;
        nak_waiting[c] = 0;
        far_mid[c] = 0;
        far_hold[c] = 0;
      end
    endfunction

    function void queue(Message m);
      source[m.channel].push_back(m);
      score.rx_queue(m);
    endfunction

    function bit quiet();
      for (int c = 0; c < 4; c++)
        if (source[c].size() > 0 || pending_message[c].size() > 0 || buffer[c].size() > 0 || far_mid[c])
          return 0;
      return 1;
    endfunction

    function int buffered(int c);
      return buffer[c].size();
    endfunction

    // FAR RING
    function void far_drain(int edge_number);
      bit empty;
      empty = 1;
      for (int c = 0; c < 4; c++) begin
        if (!far_hold[c]) begin
          if (buffer[c].size() > 0) begin
            bit [320:0] beat;
            beat = buffer[c].pop_front();
            score.far_delivery(c, beat[319:256], beat[255:0], beat[320], edge_number);
            delivered[c]++;
            far_mid[c] = !beat[320];
          end else if (state == LINK_CLEARING && far_mid[c]) begin
            score.far_delivery(c, ERROR_HEADER, '0, 1'b1, edge_number);
            far_mid[c] = 0;
          end
        end
        if (buffer[c].size() > 0 || far_mid[c])
          empty = 0;
      end
      if (state == LINK_CLEARING && empty)
        clearing_done = 1;
    endfunction

    // LINK CONTROL
    function void enter_clearing(bit by_request, bit for_error, bit [7:0] code);
      string reason;
      reason = by_request ? "request from the block" : "own restart";
      note($sformatf("peer leaves the link (%s)", reason));
      state = LINK_CLEARING;
      clearing_done = 0;
      answer_request = by_request;
      report_error = for_error;
      own_error_code = code;
      got_ack = 0;
      sent_ack = 0;
      request_done = 0;
      score.peer_clearing(epoch, core_reset_seen);
    endfunction

    function void restart();
      if (state == LINK_UP)
        enter_clearing(0, 0, 0);
    endfunction

    function void reset_link_state();
      for (int c = 0; c < 4; c++) begin
        pending_message[c].delete();
        pending_beat[c].delete();
        replaying[c] = 0;
        replay_index[c] = 0;
        timer[c] = 0;
        next_seq[c] = 0;
        acked[c] = 0;
        credit[c] = 0;
        if (source[c].size() > 0 && source[c][0].sent > 0)
          void'(source[c].pop_front());
        expected[c] = 0;
        acks_sent[c] = 0;
        delivered[c] = 0;
        nak_outstanding[c] = 0;
        nak_waiting[c] = 0;
        far_mid[c] = 0;
        last_acked_message[c] = null;
      end
      duplicate_seen = 0;
      idle = 0;
    endfunction

    function void go_up();
      state = LINK_UP;
      epoch++;
      core_reset_seen = 0;
      idle = 0;
      note($sformatf("peer link up, epoch %0d", epoch));
    endfunction

    function void block_core_reset();
      core_reset_seen = 1;
    endfunction

    // A core reset of the peer's die: its link state, receive buffers and unsent words are
    // lost, and it sends LINK_REQ when the bench ends the reset. Messages not yet started
    // stay queued, as if its ring stop sent them again.
    function void core_reset();
      note("peer core reset");
      score.peer_clearing(epoch, 1);
      state = LINK_DOWN;
      reset_link_state();
      for (int c = 0; c < 4; c++) begin
        buffer[c].delete();
        far_mid[c] = 0;
      end
      words.delete();
      input_words.delete();
      input_edges.delete();
      got_ack = 0;
      sent_ack = 0;
      answer_request = 0;
      report_error = 0;
      request_done = 0;
      clearing_done = 0;
    endfunction

    function void end_script();
      scripted = 0;
      script.delete();
      words.delete();
      request_done = 1;
    endfunction

    function void sample_word(bit [31:0] word, int edge_number);
      input_words.push_back(word);
      input_edges.push_back(edge_number);
    endfunction

    // Words sampled a sideband cycle or more before the edge.
    function void act_on_words(int edge_number);
      while (input_edges.size() > 0 && input_edges[0] + 4 <= edge_number) begin
        bit [31:0] word;
        int sampled;
        word = input_words.pop_front();
        sampled = input_edges.pop_front();
        receive_word(word, sampled);
      end
    endfunction

    // The state that a flit sampled now is checked against: the one the link takes once the
    // words already sampled have been acted on.
    function bit receiving();
      int next_state;
      bit ack;
      next_state = state;
      ack = got_ack;
      foreach (input_words[i]) begin
        bit [3:0] kind;
        kind = input_words[i][31:28];
        if (kind < LINK_REQ || kind > LINK_REQ_ACK)
          continue;
        if (next_state == LINK_UP) begin
          if (kind != LINK_ACK)
            next_state = LINK_CLEARING;
        end else if (next_state == LINK_DOWN) begin
          ack = kind != LINK_REQ;
          if (kind == LINK_REQ_ACK || (ack && sent_ack))
            next_state = LINK_UP;
        end
      end
      return next_state == LINK_UP;
    endfunction

    function void receive_word(bit [31:0] word, int edge_number);
      bit [3:0] kind;
      kind = word[31:28];
      words_received[kind]++;
      if (kind >= LINK_REQ && kind <= LINK_REQ_ACK) begin
        if (word[27:0] != 28'd64)
          fail($sformatf("block sent %s with fields %h, expected depth 64 and zero elsewhere", word_name(word), word[27:0]));
      end else if (kind == LINK_ERROR) begin
        if (word[27:8] != 0)
          fail($sformatf("block sent LINK_ERROR with nonzero bits 27:8 (%h)", word));
        link_errors_seen++;
        last_error_code = word[7:0];
        last_error_edge = edge_number;
        note($sformatf("block reports %s", word_name(word)));
        return;
      end else begin
        fail($sformatf("block sent a sideband word of unknown type %0d", kind));
        return;
      end
      if (kind == LINK_REQ || kind == LINK_REQ_ACK)
        last_request_edge = edge_number;
      case (state)
        LINK_UP: begin
          if (kind == LINK_REQ || kind == LINK_REQ_ACK)
            enter_clearing(1, 0, 0);
        end
        LINK_CLEARING: begin
          if (kind == LINK_REQ || kind == LINK_REQ_ACK)
            answer_request = 1;
        end
        default: begin
          if (kind == LINK_REQ) begin
            bit replaced;
            got_ack = 0;
            replaced = 0;
            if (!scripted) begin
              foreach (words[i])
                if (words[i][31:28] == LINK_REQ) begin
                  words[i] = sideband_word(LINK_REQ_ACK, 8'd64);
                  replaced = 1;
                end
              if (!replaced)
                words.push_back(sideband_word(LINK_REQ_ACK, 8'd64));
            end
            request_done = 1;
          end else begin
            got_ack = 1;
            if (kind == LINK_REQ_ACK && !scripted)
              words.push_back(sideband_word(LINK_ACK, 8'd64));
          end
          if (got_ack && sent_ack)
            go_up();
        end
      endcase
    endfunction

    function bit [32:0] sideband_cycle();
      bit [31:0] word;
      if (state == LINK_CLEARING && clearing_done) begin
        reset_link_state();
        state = LINK_DOWN;
        if (!scripted) begin
          if (report_error)
            words.push_back(sideband_word(LINK_ERROR, own_error_code));
          words.push_back(sideband_word(answer_request ? LINK_REQ_ACK : LINK_REQ, 8'd64));
        end
        request_done = 1;
      end else if (state == LINK_DOWN && !request_done && !scripted) begin
        if (request_wait > 0) begin
          request_wait--;
        end else begin
          words.push_back(sideband_word(LINK_REQ, 8'd64));
          request_done = 1;
        end
      end
      if (scripted) begin
        if (script.size() == 0)
          return '0;
        word = script.pop_front();
        if (word[31:28] == LINK_REQ) begin
          got_ack = 0;
          sent_ack = 0;
        end
      end else begin
        if (words.size() == 0)
          return '0;
        word = words.pop_front();
      end
      if (word[31:28] == LINK_ACK || word[31:28] == LINK_REQ_ACK)
        sent_ack = 1;
      if (state == LINK_DOWN && got_ack && sent_ack)
        go_up();
      return {1'b1, word};
    endfunction

    // RECEIVE
    function void receive_flit(bit [511:0] flit, bit damaged);
      flits_received++;
      if (!crc_good(flit)) begin
        if (!damaged)
          fail("block sent a flit with a bad CRC");
        crc_errors++;
        return;
      end
      if (damaged)
        fail("a damaged flit passed the CRC");
      if (flit[495:391] != 0)
        fail("block flit has nonzero reserved bits 495:391");
      if (!flit[320] && flit[330:0] != 0)
        fail("block ack-only flit has nonzero bits 330:0");
      if (!receiving()) begin
        dropped_down++;
        return;
      end
      if (!flit[320])
        ack_only_received++;

      for (int c = 0; c < 4; c++) begin
        int delta;
        delta = (int'(ack_field(flit, c)) - acked[c]) & 127;
        if (delta > next_seq[c] - acked[c]) begin
          fail($sformatf("block ack %0d for channel %0d lies outside the flits sent (%0d to %0d)",
                         ack_field(flit, c), c, acked[c] & 127, next_seq[c] & 127));
        end else if (delta > 0) begin
          for (int i = 0; i < delta; i++) begin
            Message m;
            int b;
            m = pending_message[c].pop_front();
            b = pending_beat[c].pop_front();
            m.acked[b] = 1;
            last_acked_message[c] = m;
            last_acked_beat[c] = b;
          end
          acked[c] += delta;
          timer[c] = 0;
          if (replaying[c]) begin
            replay_index[c] -= delta;
            if (replay_index[c] < 0)
              replay_index[c] = 0;
            if (replay_index[c] >= pending_message[c].size())
              replaying[c] = 0;
          end
        end
        delta = (int'(credit_field(flit, c)) - credit[c]) & 127;
        if (credit[c] + delta > acked[c])
          fail($sformatf("block credit %0d for channel %0d is ahead of its ack %0d",
                         credit_field(flit, c), c, acked[c] & 127));
        else
          credit[c] += delta;
        if (flit[359 + c]) begin
          naks_received++;
          if (pending_message[c].size() > 0) begin
            replaying[c] = 1;
            replay_index[c] = 0;
            timer[c] = 0;
            replays++;
          end
        end
      end

      if (flit[320]) begin
        int c;
        int distance;
        c = int'(flit[322:321]);
        distance = (int'(flit[330:324]) - expected[c]) & 127;
        if (distance == 0) begin
          if (buffer[c].size() >= WINDOW)
            fail($sformatf("block overran the far receive buffer of channel %0d", c));
          buffer[c].push_back({flit[323], flit[319:0]});
          expected[c]++;
          nak_outstanding[c] = 0;
          accepted++;
          score.peer_accept(c, flit[319:256], flit[255:0], flit[323]);
        end else if (distance >= WINDOW) begin
          duplicates++;
          duplicate_seen = 1;
        end else begin
          gaps++;
          if (!nak_outstanding[c]) begin
            nak_waiting[c] = 1;
            nak_outstanding[c] = 1;
          end
        end
      end
    endfunction

    // TRANSMIT
    function bit [511:0] build(bit carries, int c, Message m, int b, int seq);
      bit [27:0] acks;
      bit [27:0] credits;
      bit [3:0] naks;
      bit [511:0] flit;
      for (int k = 0; k < 4; k++) begin
        acks[7*k +: 7] = 7'(expected[k]);
        acks_sent[k] = expected[k];
        credits[7*k +: 7] = 7'(delivered[k]);
        naks[k] = nak_waiting[k];
        if (nak_waiting[k])
          naks_sent++;
        nak_waiting[k] = 0;
      end
      flit = counts_flit(acks, naks, credits);
      if (carries) begin
        flit[255:0] = m.data[b];
        flit[319:256] = m.header[b];
        flit[320] = 1'b1;
        flit[322:321] = 2'(c);
        flit[323] = m.last_of(b);
        flit[330:324] = 7'(seq);
      end
      duplicate_seen = 0;
      idle = 0;
      flits_sent++;
      return seal(flit);
    endfunction

    function bit flit_cycle(output bit [511:0] flit, output bit ack_only);
      ack_only = 0;
      flit = '0;
      for (int c = 0; c < 4; c++)
        if (pending_message[c].size() > 0) begin
          timer[c]++;
          if (timer[c] >= replay_timeout) begin
            replaying[c] = 1;
            replay_index[c] = 0;
            timer[c] = 0;
            timeouts++;
            replays++;
          end
        end
      idle++;
      if (state != LINK_UP)
        return 0;

      if (bad_ack_request) begin
        bad_ack_request = 0;
        flit = build(0, 0, null, 0, 0);
        flit[331 +: 7] = 7'(expected[0] + 40);
        flit = seal(flit);
        ack_only = 1;
        return 1;
      end
      if (bad_credit_request > 0) begin
        int c;
        c = bad_credit_request - 1;
        bad_credit_request = 0;
        flit = build(0, 0, null, 0, 0);
        flit[363 + 7*c +: 7] = 7'(delivered[c] + 40);
        flit = seal(flit);
        ack_only = 1;
        return 1;
      end
      if (duplicate_request > 0) begin
        int c;
        c = duplicate_request - 1;
        duplicate_request = 0;
        if (last_acked_message[c] != null) begin
          flit = build(1, c, last_acked_message[c], last_acked_beat[c], acked[c] - 1);
          return 1;
        end
      end

      for (int i = 0; i < 4; i++) begin
        int c;
        c = (replay_robin + i) % 4;
        if (replaying[c]) begin
          flit = build(1, c, pending_message[c][replay_index[c]], pending_beat[c][replay_index[c]],
                       acked[c] + replay_index[c]);
          replay_index[c]++;
          if (replay_index[c] >= pending_message[c].size())
            replaying[c] = 0;
          replay_robin = (c + 1) % 4;
          return 1;
        end
      end

      for (int i = 0; i < 4; i++) begin
        int c;
        c = (round_robin + i) % 4;
        if (source[c].size() > 0 && !hold[c] && next_seq[c] - credit[c] < WINDOW && next_seq[c] - acked[c] < WINDOW) begin
          Message m;
          int b;
          m = source[c][0];
          b = m.sent;
          if (hold_after_first[c] && b == 1)
            continue;
          flit = build(1, c, m, b, next_seq[c]);
          if (pending_message[c].size() == 0)
            timer[c] = 0;
          pending_message[c].push_back(m);
          pending_beat[c].push_back(b);
          next_seq[c]++;
          m.sent++;
          score.peer_sent(m, b, epoch);
          if (m.sent == m.beats)
            void'(source[c].pop_front());
          round_robin = (c + 1) % 4;
          return 1;
        end
      end

      if (duplicate_seen || nak_waiting[0] || nak_waiting[1] || nak_waiting[2] || nak_waiting[3] || idle >= idle_interval) begin
        flit = build(0, 0, null, 0, 0);
        ack_only = 1;
        ack_only_sent++;
        return 1;
      end
      return 0;
    endfunction
  endclass

endpackage
