`timescale 1ns/1ps

package ioa_bench_pkg;

  // CHANNELS AND LINK CONSTANTS
  localparam int CHANNELS  = 4;
  localparam int REQUEST   = 0;
  localparam int SNOOP     = 1;
  localparam int RESPONSE  = 2;
  localparam int WRITEBACK = 3;
  localparam int WINDOW    = 64;

  localparam bit [3:0] LINK_REQ     = 4'd1;
  localparam bit [3:0] LINK_ACK     = 4'd2;
  localparam bit [3:0] LINK_REQ_ACK = 4'd3;
  localparam bit [3:0] LINK_ERROR   = 4'd4;

  localparam int LINK_DOWN     = 0;
  localparam int LINK_CLEARING = 1;
  localparam int LINK_UP       = 3;

  localparam bit [63:0] ERROR_HEADER = 64'hFFFF_FFFF_FFFF_FFFF;

  // REPORTING
  int error_count = 0;
  int edge_now = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR edge %0d (%0.3f ns): %s", edge_now, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("note edge %0d (%0.3f ns): %s", edge_now, $realtime, text);
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps the stimulus identical in every simulator for one seed.
  // Simulators differ in which operands of &&, || and ?: they evaluate and in the order of
  // a call's arguments, so every number is drawn in an assignment of its own, never in a
  // condition or an argument.
  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == 0)
      random_state = 1;
    for (int i = 0; i < 8; i++)
      void'(next_random());
  endfunction

  function automatic int unsigned next_random();
    int unsigned x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return x;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic bit [255:0] random_data();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[i*32 +: 32] = next_random();
    return value;
  endfunction

  function automatic bit [511:0] random_flit();
    bit [511:0] value;
    value[511:256] = random_data();
    value[255:0] = random_data();
    return value;
  endfunction

  // CRC-16
  bit [15:0] crc_table [256];
  bit crc_ready = 0;

  function automatic void crc_setup();
    for (int i = 0; i < 256; i++) begin
      bit [15:0] c;
      c = 16'(i) << 8;
      for (int j = 0; j < 8; j++)
        c = c[15] ? {c[14:0], 1'b0} ^ 16'h1021 : {c[14:0], 1'b0};
      crc_table[i] = c;
    end
    crc_ready = 1;
  endfunction

  // Bits 495:0, bit 495 first, which is bytes from the top down.
  function automatic bit [15:0] crc16(bit [495:0] body);
    bit [15:0] c;
    if (!crc_ready)
      crc_setup();
    c = 16'hFFFF;
    for (int i = 61; i >= 0; i--)
      c = {c[7:0], 8'h00} ^ crc_table[c[15:8] ^ body[i*8 +: 8]];
    return c;
  endfunction

  function automatic bit [511:0] seal(bit [511:0] flit);
    flit[511:496] = crc16(flit[495:0]);
    return flit;
  endfunction

  function automatic bit crc_good(bit [511:0] flit);
    return flit[511:496] == crc16(flit[495:0]);
  endfunction

  // FLIT FIELDS
  function automatic bit [6:0] ack_field(bit [511:0] flit, int c);
    return flit[331 + 7*c +: 7];
  endfunction

  function automatic bit [6:0] credit_field(bit [511:0] flit, int c);
    return flit[363 + 7*c +: 7];
  endfunction

  function automatic bit [511:0] counts_flit(bit [27:0] acks, bit [3:0] naks, bit [27:0] credits);
    bit [511:0] flit;
    flit = '0;
    flit[358:331] = acks;
    flit[362:359] = naks;
    flit[390:363] = credits;
    return flit;
  endfunction

  function automatic bit [31:0] sideband_word(bit [3:0] kind, bit [7:0] argument);
    return {kind, 20'd0, argument};
  endfunction

  function automatic string word_name(bit [31:0] word);
    case (word[31:28])
      LINK_REQ:     return "LINK_REQ";
      LINK_ACK:     return "LINK_ACK";
      LINK_REQ_ACK: return "LINK_REQ_ACK";
      LINK_ERROR:   return $sformatf("LINK_ERROR(%0d)", word[7:0]);
      default:      return $sformatf("type %0d", word[31:28]);
    endcase
  endfunction

  // MESSAGES
  // Header bits 63:40 carry a tag (message id and beat), bits 39:0 the line.
  class Message;
    int id;
    int channel;
    int beats;
    bit [39:0] line;
    bit [63:0] header [2];
    bit [255:0] data [2];
    int order;
    int sent;
    int done;
    int seen_epoch;
    bit lossy;
    bit cut;
    int start_epoch;
    bit acked [2];
    int ring_edge [2];
    int far_first;
    int far_last;
    int near_first;
    int near_last;

    function new(int id, int channel, int beats, bit [39:0] line);
      this.id = id;
      this.channel = channel;
      this.beats = beats;
      this.line = line;
      for (int b = 0; b < 2; b++) begin
        header[b] = {id[22:0], b[0], line};
        data[b] = random_data();
        acked[b] = 0;
        ring_edge[b] = -1;
      end
      order = -1;
      sent = 0;
      done = 0;
      seen_epoch = -1;
      lossy = 0;
      cut = 0;
      start_epoch = -1;
      far_first = -1;
      far_last = -1;
      near_first = -1;
      near_last = -1;
    endfunction

    function bit last_of(int b);
      return b == beats - 1;
    endfunction

    function string name();
      string kinds [4];
      kinds[0] = "R";
      kinds[1] = "S";
      kinds[2] = "D";
      kinds[3] = "WB";
      return $sformatf("%s#%0d(line %0h, %0d beats)", kinds[channel], id, line, beats);
    endfunction
  endclass

  function automatic int tag_id(bit [63:0] header);
    return int'(header[63:41]);
  endfunction

  function automatic int tag_beat(bit [63:0] header);
    return int'(header[40]);
  endfunction

  // SCOREBOARD
  // Transmit direction: ring_in to the far ring. Receive direction: the peer to ring_out.
  class Scoreboard;
    int next_id;
    Message by_id [int];

    // transmit direction
    Message tx [4][$];
    Message writebacks_open [$];
    int ring_order;
    int hidden_left [4];
    int hidden_total;
    bit epoch_first [4];
    int block_epoch;
    int wire_high [4];
    bit [321:0] wire_record [int];
    int latency_worst;
    int latency_count;
    bit latency_enabled;
    int tx_accepted;
    int far_beats;
    int far_error_beats;
    int r1_checks;

    // receive direction
    Message rx [4][$];
    bit rx_mid [4];
    int rx_delivered;
    int near_error_beats;

    function new();
      next_id = 1;
      ring_order = 0;
      hidden_total = 0;
      block_epoch = 0;
      latency_worst = 0;
      latency_count = 0;
      latency_enabled = 0;
      tx_accepted = 0;
      far_beats = 0;
      far_error_beats = 0;
      r1_checks = 0;
      rx_delivered = 0;
      near_error_beats = 0;
      for (int c = 0; c < 4; c++) begin
        hidden_left[c] = 0;
        epoch_first[c] = 1;
        wire_high[c] = -1;
        rx_mid[c] = 0;
      end
    endfunction

    function Message create(int channel, int beats, bit [39:0] line);
      Message m;
      m = new(next_id, channel, beats, line);
      by_id[next_id] = m;
      next_id++;
      return m;
    endfunction

    function Message lookup(bit [63:0] header);
      int id;
      id = tag_id(header);
      if (by_id.exists(id))
        return by_id[id];
      return null;
    endfunction

    function bit same_beat(Message m, int b, bit [63:0] header, bit [255:0] data, bit last);
      return m.header[b] == header && m.data[b] == data && m.last_of(b) == last;
    endfunction

    // TRANSMIT DIRECTION
    function void ring_in_beat(Message m, int b, int edge_number);
      m.ring_edge[b] = edge_number;
      if (b == 0) begin
        m.order = ring_order++;
        tx[m.channel].push_back(m);
        if (m.channel == WRITEBACK)
          writebacks_open.push_back(m);
      end
    endfunction

    // The ring stop was reset in the middle of a message, so its last beat is never sent.
    function void ring_abort(Message m);
      m.lossy = 1;
    endfunction

    function void block_core_reset();
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < tx[c].size(); i++)
          tx[c][i].lossy = 1;
        if (rx_mid[c]) begin
          void'(rx[c].pop_front());
          rx_mid[c] = 0;
        end
        for (int i = 0; i < rx[c].size(); i++)
          if (rx[c][i].start_epoch >= 0 && rx[c][i].done < rx[c][i].beats) begin
            rx[c][i].lossy = 1;
            rx[c][i].cut = 0;
          end
      end
    endfunction

    function void drop_writeback(Message m);
      foreach (writebacks_open[i])
        if (writebacks_open[i] == m) begin
          writebacks_open.delete(i);
          break;
        end
    endfunction

    // The block came up again: what it sent or had lost before is gone for good.
    function void block_epoch_start();
      block_epoch++;
      for (int c = 0; c < 4; c++) begin
        while (tx[c].size() > 0) begin
          Message m;
          m = tx[c][0];
          if (!(m.lossy || m.done > 0 || (m.seen_epoch >= 0 && m.seen_epoch < block_epoch)))
            break;
          void'(tx[c].pop_front());
          if (m.channel == WRITEBACK)
            drop_writeback(m);
        end
        hidden_left[c] = 1;
        epoch_first[c] = 1;
        wire_high[c] = -1;
      end
      hidden_total = 2;
      wire_record.delete();
    endfunction

    function void wire_flit(bit [511:0] flit, int edge_number);
      int c;
      int seq;
      int absolute;
      int distance;
      int key;
      Message m;
      if (!flit[320])
        return;
      c = int'(flit[322:321]);
      seq = int'(flit[330:324]);
      distance = (seq - (wire_high[c] + 1)) & 127;
      if (distance == 0)
        absolute = wire_high[c] + 1;
      else
        absolute = wire_high[c] + 1 - (128 - distance);
      if (absolute < wire_high[c] + 1 - WINDOW || absolute < 0) begin
        fail($sformatf("channel %0d flit sequence %0d is neither the next one (%0d) nor a replay within the window",
                       c, seq, (wire_high[c] + 1) & 127));
        return;
      end
      key = absolute * 4 + c;
      if (absolute > wire_high[c]) begin
        wire_high[c] = absolute;
        wire_record[key] = {flit[323], flit[319:0], 1'b1};
      end else if (wire_record.exists(key) && wire_record[key] != {flit[323], flit[319:0], 1'b1}) begin
        fail($sformatf("channel %0d sequence %0d replayed with other contents", c, seq));
      end
      m = lookup(flit[319:256]);
      if (m == null) begin
        fail($sformatf("channel %0d flit carries a beat that was never sent on the ring (header %h)", c, flit[319:256]));
        return;
      end
      if (m.channel != c) begin
        fail($sformatf("channel %0d flit carries a beat of channel %0d (header %h)", c, m.channel, flit[319:256]));
        return;
      end
      if (m.seen_epoch < block_epoch)
        m.seen_epoch = block_epoch;
      if (latency_enabled && distance == 0 && tag_beat(flit[319:256]) == m.beats - 1 && m.ring_edge[m.beats - 1] >= 0) begin
        int latency;
        latency = edge_number - m.ring_edge[m.beats - 1];
        latency_count++;
        if (latency > latency_worst)
          latency_worst = latency;
      end
    endfunction

    function void peer_accept(int c, bit [63:0] header, bit [255:0] data, bit last);
      Message m;
      int b;
      m = lookup(header);
      b = tag_beat(header);
      if (m == null) begin
        fail($sformatf("far receiver accepted an unknown beat on channel %0d", c));
        return;
      end
      if (tx[c].size() == 0) begin
        fail($sformatf("far receiver accepted %s beat %0d with nothing expected on channel %0d", m.name(), b, c));
        return;
      end
      if (tx[c][0] != m || tx[c][0].done != b) begin
        if (epoch_first[c] && hidden_left[c] > 0 && hidden_total > 0 && tx[c].size() > 1
            && tx[c][0].done == 0 && tx[c][1] == m && b == 0) begin
          note($sformatf("%s left staging at the link reset and was lost", tx[c][0].name()));
          if (tx[c][0].channel == WRITEBACK)
            drop_writeback(tx[c][0]);
          void'(tx[c].pop_front());
          hidden_left[c]--;
          hidden_total--;
        end else begin
          fail($sformatf("channel %0d order: far receiver got %s beat %0d, expected %s beat %0d",
                         c, m.name(), b, tx[c][0].name(), tx[c][0].done));
          return;
        end
      end
      if (!same_beat(m, b, header, data, last))
        fail($sformatf("%s beat %0d arrived with other contents", m.name(), b));
      epoch_first[c] = 0;
      m.done++;
      tx_accepted++;
      if (m.done == m.beats)
        void'(tx[c].pop_front());
    endfunction

    function void far_delivery(int c, bit [63:0] header, bit [255:0] data, bit last, int edge_number);
      Message m;
      int b;
      if (header == ERROR_HEADER) begin
        far_error_beats++;
        return;
      end
      far_beats++;
      m = lookup(header);
      b = tag_beat(header);
      if (m == null)
        return;
      if (b == 0) begin
        m.far_first = edge_number;
        if (c == SNOOP) begin
          r1_checks++;
          foreach (writebacks_open[i])
            if (writebacks_open[i].line == m.line && writebacks_open[i].order < m.order)
              fail($sformatf("%s reached the far ring before the earlier %s", m.name(), writebacks_open[i].name()));
        end
      end
      if (b == m.beats - 1) begin
        m.far_last = edge_number;
        if (c == WRITEBACK)
          drop_writeback(m);
      end
    endfunction

    // RECEIVE DIRECTION
    function void rx_queue(Message m);
      rx[m.channel].push_back(m);
    endfunction

    function void peer_sent(Message m, int b, int epoch);
      if (b == 0 && m.start_epoch < 0)
        m.start_epoch = epoch;
    endfunction

    // The peer left the link: beats the block acknowledged must still reach the ring.
    function void peer_clearing(int epoch, bit core_reset_seen);
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < rx[c].size(); i++) begin
          Message m;
          m = rx[c][i];
          if (m.start_epoch != epoch || m.done >= m.beats)
            continue;
          if (core_reset_seen) begin
            m.lossy = 1;
            m.cut = 0;
          end else if (m.acked[0] && (m.beats == 1 || m.acked[1])) begin
            m.lossy = 0;
            m.cut = 0;
          end else if (m.acked[0] || m.done > 0) begin
            m.lossy = 0;
            m.cut = 1;
          end else begin
            m.lossy = 1;
            m.cut = 1;
          end
        end
    endfunction

    function void ring_out_beat(int c, bit [63:0] header, bit [255:0] data, bit last, int edge_number);
      Message m;
      if (header == ERROR_HEADER && data == '0 && last) begin
        near_error_beats++;
        if (!rx_mid[c] || rx[c].size() == 0) begin
          fail($sformatf("error beat on channel %0d outside a cut message", c));
          return;
        end
        m = rx[c][0];
        if (m.acked[m.beats - 1])
          fail($sformatf("error beat on channel %0d closes %s, whose last beat the block had acknowledged", c, m.name()));
        void'(rx[c].pop_front());
        rx_mid[c] = 0;
        return;
      end
      if (rx[c].size() == 0) begin
        fail($sformatf("unexpected ring_out beat on channel %0d (header %h)", c, header));
        return;
      end
      m = rx[c][0];
      if (!rx_mid[c] && !same_beat(m, 0, header, data, last) && m.lossy) begin
        while (rx[c].size() > 0 && rx[c][0].lossy)
          void'(rx[c].pop_front());
        if (rx[c].size() == 0) begin
          fail($sformatf("unexpected ring_out beat on channel %0d after lost messages", c));
          return;
        end
        m = rx[c][0];
      end
      if (!same_beat(m, rx_mid[c] ? 1 : 0, header, data, last)) begin
        Message got;
        got = lookup(header);
        if (got != null)
          fail($sformatf("ring_out channel %0d: got %s beat %0d, expected %s beat %0d",
                         c, got.name(), tag_beat(header), m.name(), rx_mid[c] ? 1 : 0));
        else
          fail($sformatf("ring_out channel %0d: unknown beat, expected %s beat %0d", c, m.name(), rx_mid[c] ? 1 : 0));
        return;
      end
      rx_delivered++;
      if (!rx_mid[c])
        m.near_first = edge_number;
      m.done++;
      if (m.done == m.beats) begin
        m.near_last = edge_number;
        void'(rx[c].pop_front());
        rx_mid[c] = 0;
      end else begin
        rx_mid[c] = 1;
      end
    endfunction

    // Lost messages that nothing later in their channel has pushed out yet.
    function void rx_forget_lost();
      for (int c = 0; c < 4; c++)
        if (!rx_mid[c])
          while (rx[c].size() > 0 && rx[c][0].lossy)
            void'(rx[c].pop_front());
    endfunction

    function int tx_pending();
      int total;
      total = 0;
      for (int c = 0; c < 4; c++)
        total += tx[c].size();
      return total;
    endfunction

    function int rx_pending();
      int total;
      total = 0;
      for (int c = 0; c < 4; c++)
        total += rx[c].size();
      return total;
    endfunction

    function void report_pending();
      for (int c = 0; c < 4; c++) begin
        if (tx[c].size() > 0)
          fail($sformatf("channel %0d: %0d messages never reached the far receiver, first %s (done %0d, lossy %0d)",
                         c, tx[c].size(), tx[c][0].name(), tx[c][0].done, tx[c][0].lossy));
        if (rx[c].size() > 0)
          fail($sformatf("channel %0d: %0d messages never reached ring_out, first %s (done %0d, lossy %0d)",
                         c, rx[c].size(), rx[c][0].name(), rx[c][0].done, rx[c][0].lossy));
        if (rx_mid[c])
          fail($sformatf("ring_out channel %0d was left inside a message", c));
      end
    endfunction
  endclass

endpackage
