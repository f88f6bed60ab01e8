`timescale 1ns/1ps

package ioa_ring_pkg;

  import ioa_bench_pkg::*;

  class RingStop;
    Scoreboard score;

    // INGRESS
    Message waiting [4][$];
    int credits [4];
    int round_robin;
    int send_percent;
    bit pause [4];
    int writebacks_started;

    // RESET
    bit in_reset;
    int reset_end;

    // EGRESS
    int slots;
    int given [4];
    int initial_left [4];
    int first_credit_edge;
    int returns [4][$];
    bit hold_returns [4];
    int return_delay;

    function new(Scoreboard score);
      this.score = score;
      round_robin = 0;
      send_percent = 100;
      writebacks_started = 0;
      in_reset = 1;
      reset_end = -1;
      slots = 8;
      first_credit_edge = 0;
      return_delay = 1;
      for (int c = 0; c < 4; c++) begin
        credits[c] = 0;
        pause[c] = 0;
        given[c] = 0;
        initial_left[c] = 0;
        hold_returns[c] = 0;
      end
    endfunction

    function void send(Message m);
      waiting[m.channel].push_back(m);
    endfunction

    function int queued();
      int total;
      total = 0;
      for (int c = 0; c < 4; c++)
        total += waiting[c].size();
      return total;
    endfunction

    // A message cut by the reset is dropped, so no lone second beat follows it.
    function void enter_reset();
      in_reset = 1;
      for (int c = 0; c < 4; c++) begin
        credits[c] = 0;
        given[c] = 0;
        initial_left[c] = 0;
        returns[c].delete();
        if (waiting[c].size() > 0 && waiting[c][0].sent > 0) begin
          score.ring_abort(waiting[c][0]);
          void'(waiting[c].pop_front());
        end
      end
    endfunction

    function void leave_reset(int edge_number);
      in_reset = 0;
      reset_end = edge_number;
      first_credit_edge = edge_number + 16;
      for (int c = 0; c < 4; c++)
        initial_left[c] = slots;
    endfunction

    // What the ring stop presents for the core edge edge_number.
    function void drive(int edge_number, output bit valid, output bit [1:0] vc, output bit last,
                        output bit [63:0] header, output bit [255:0] data, output bit [3:0] egress_credit);
      valid = 0;
      vc = 0;
      last = 0;
      header = '0;
      data = '0;
      egress_credit = 0;
      if (in_reset)
        return;

      for (int i = 0; i < 4; i++) begin
        int c;
        bit sending;
        c = (round_robin + i) % 4;
        if (waiting[c].size() == 0 || credits[c] == 0 || pause[c])
          continue;
        sending = chance(send_percent);
        if (sending) begin
          Message m;
          int b;
          m = waiting[c][0];
          b = m.sent;
          valid = 1;
          vc = 2'(c);
          last = m.last_of(b);
          header = m.header[b];
          data = m.data[b];
          credits[c]--;
          if (b == 0 && c == WRITEBACK)
            writebacks_started++;
          score.ring_in_beat(m, b, edge_number);
          m.sent++;
          if (m.sent == m.beats)
            void'(waiting[c].pop_front());
          round_robin = (c + 1) % 4;
          break;
        end
      end

      for (int c = 0; c < 4; c++) begin
        if (edge_number >= first_credit_edge && initial_left[c] > 0) begin
          egress_credit[c] = 1;
          initial_left[c]--;
          given[c]++;
        end else if (!hold_returns[c] && returns[c].size() > 0 && returns[c][0] <= edge_number) begin
          void'(returns[c].pop_front());
          egress_credit[c] = 1;
          given[c]++;
        end
      end
    endfunction

    // Ingress credits sampled at edge_number; they count from the first edge after the reset.
    function void take_credits(bit [3:0] pulses, int edge_number);
      if (in_reset || edge_number <= reset_end)
        return;
      for (int c = 0; c < 4; c++)
        if (pulses[c]) begin
          credits[c]++;
          if (credits[c] > 4)
            fail($sformatf("ring stop holds %0d ingress credits for channel %0d, staging has four slots", credits[c], c));
        end
    endfunction

    function void take_beat(int c, bit [63:0] header, bit [255:0] data, bit last, int edge_number);
      if (given[c] == 0) begin
        fail($sformatf("ring_out beat on channel %0d without an egress credit", c));
        return;
      end
      given[c]--;
      returns[c].push_back(edge_number + return_delay);
      score.ring_out_beat(c, header, data, last, edge_number);
    endfunction
  endclass

endpackage
