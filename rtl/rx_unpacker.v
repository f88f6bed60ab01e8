// Flit input register, CRC and sequence check, acks and naks for the peer.
module rx_unpacker (
  input  wire         clk_flit,
  input  wire         flit_reset,

  // ADAPTER
  input  wire         flit_rx_valid,
  input  wire [511:0] flit_rx_data,

  // LINK STATE
  input  wire         link_up_next,          // link state after the coming sideband edge
  input  wire         link_clear,

  // REPLAY BUFFER COUNTS
  input  wire [27:0]  write_sequence,
  input  wire [27:0]  ack_count_next,
  input  wire [27:0]  credit_count_next,

  // TRANSMIT SIDE
  input  wire         tx_load,
  input  wire [3:0]   tx_load_nak,
  output wire [27:0]  rx_ack_count,
  output reg  [3:0]   rx_nak_request,
  output reg          rx_ack_only_request,
  output reg          peer_update,
  output reg          peer_refused,          // counts out of window, not taken
  output reg  [27:0]  peer_ack,
  output reg  [3:0]   peer_nak,
  output reg  [27:0]  peer_credit,

  // RECEIVE BUFFER
  output reg          rx_write_valid,
  output reg  [1:0]   rx_write_channel,
  output reg  [5:0]   rx_write_address,
  output reg          rx_write_last,
  output reg  [63:0]  rx_write_header,
  output reg  [255:0] rx_write_data,

  // EVENTS
  output reg          ev_crc_error,
  output reg          ev_sequence_error
);

  reg         input_valid;
  reg [511:0] input_flit;
  reg [27:0]  expected;                     // next sequence number per channel
  reg [27:0]  expected_next;
  reg [3:0]   nak_outstanding;

  wire [15:0] crc_computed;
  wire        crc_good;
  wire        flit_used;
  wire        seq_valid;
  wire [1:0]  channel;
  wire [6:0]  flit_sequence;
  wire [6:0]  channel_expected;
  wire [6:0]  distance;
  reg         window_ok;
  reg  [6:0]  ack_step;
  reg  [6:0]  ack_window;
  reg  [6:0]  credit_step;
  reg  [6:0]  credit_window;
  wire        sequenced;
  wire        in_order;
  wire        duplicate;
  wire        gap;
  wire [3:0]  channel_select;
  wire [3:0]  nak_new;
  wire [3:0]  nak_taken;
  integer     index;
  genvar      check;

  // CRC-16 CONSTANTS
  // Every check bit is a fixed parity of the 496 message bits, reserved bits
  // included, and is built as an XOR tree rather than a shift loop to keep
  // the check stage short. Message bit i passes through i shifts after it
  // enters, because bit 495 enters first.
  function [495:0] crc_mask;
    input [3:0] check_bit;
    reg [15:0] column;
    integer    position;
    begin
      column = 16'h1021;
      for (position = 0; position < 496; position = position + 1) begin
        crc_mask[position] = column[check_bit];
        column = {column[14:0], 1'b0} ^ (column[15] ? 16'h1021 : 16'h0000);
      end
    end
  endfunction

  function [15:0] crc_start;
    input integer length;
    integer position;
    begin
      crc_start = 16'hFFFF;
      for (position = 0; position < length; position = position + 1) begin
        crc_start = {crc_start[14:0], 1'b0} ^ (crc_start[15] ? 16'h1021 : 16'h0000);
      end
    end
  endfunction

  localparam [15:0] CRC_START = crc_start(496);

  // INPUT REGISTER
  always @(posedge clk_flit) begin
    if (flit_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= flit_rx_valid;
    end
  end

  always @(posedge clk_flit) begin
    if (flit_rx_valid) begin
      input_flit <= flit_rx_data;
    end
  end

  // CHECK STAGE
  generate
    for (check = 0; check < 16; check = check + 1) begin : g_crc
      localparam [495:0] MASK = crc_mask(check);
      assign crc_computed[check] = CRC_START[check] ^ (^(input_flit[495:0] & MASK));
    end
  endgenerate

  assign crc_good     = crc_computed == input_flit[511:496];
  assign flit_used    = input_valid & crc_good & link_up_next;

  assign seq_valid        = input_flit[320];
  assign channel          = input_flit[322:321];
  assign flit_sequence    = input_flit[330:324];
  assign channel_expected = expected[7*channel +: 7];
  assign distance         = flit_sequence - channel_expected;

  // WINDOW CHECK
  // The counts of this flit are judged here against the counts that the
  // replay buffer will hold when it takes them, one flit cycle later, and the
  // result goes with them. The window ends at the flits stored before this
  // cycle, because the store of this cycle waits for flit_tx_ready. A count
  // that covers the flit stored in this cycle is therefore out of window,
  // both here and where it is refused.
  always @* begin
    window_ok = 1'b1;
    for (index = 0; index < 4; index = index + 1) begin
      ack_step      = input_flit[331 + 7*index +: 7] - ack_count_next[7*index +: 7];
      ack_window    = write_sequence[7*index +: 7] - ack_count_next[7*index +: 7];
      credit_step   = input_flit[363 + 7*index +: 7] - credit_count_next[7*index +: 7];
      credit_window = write_sequence[7*index +: 7] - credit_count_next[7*index +: 7];
      window_ok     = window_ok & (ack_step <= ack_window) & (credit_step <= credit_window);
    end
  end

  // A number up to 64 behind the expected one is a duplicate, anything else
  // that is not the expected number is a gap.
  assign sequenced = flit_used & seq_valid & window_ok;
  assign in_order  = sequenced & (distance == 7'd0);
  assign duplicate = sequenced & distance[6];
  assign gap       = sequenced & ~distance[6] & (distance != 7'd0);

  assign channel_select = 4'b0001 << channel;
  assign nak_new        = {4{gap}} & channel_select & ~nak_outstanding;
  assign nak_taken      = {4{tx_load}} & tx_load_nak;

  // SEQUENCE STATE
  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      expected_next[7*index +: 7] = expected[7*index +: 7] + {6'd0, in_order & channel_select[index]};
    end
  end

  always @(posedge clk_flit) begin
    if (flit_reset | link_clear) begin
      expected            <= 28'd0;
      nak_outstanding     <= 4'd0;
      rx_nak_request      <= 4'd0;
      rx_ack_only_request <= 1'b0;
    end else begin
      expected            <= expected_next;
      nak_outstanding     <= (nak_outstanding & ~({4{in_order}} & channel_select)) | nak_new;
      rx_nak_request      <= (rx_nak_request & ~nak_taken) | nak_new;
      rx_ack_only_request <= duplicate | (rx_ack_only_request & ~tx_load);
    end
  end

  assign rx_ack_count = expected;

  // PEER COUNTS
  always @(posedge clk_flit) begin
    if (flit_reset | link_clear) begin
      peer_update  <= 1'b0;
      peer_refused <= 1'b0;
      peer_ack     <= 28'd0;
      peer_nak     <= 4'd0;
      peer_credit  <= 28'd0;
    end else begin
      peer_update  <= flit_used;
      peer_refused <= flit_used & ~window_ok;
      if (flit_used) begin
        peer_ack    <= input_flit[358:331];
        peer_nak    <= input_flit[362:359];
        peer_credit <= input_flit[390:363];
      end
    end
  end

  // WRITE STAGE
  always @(posedge clk_flit) begin
    if (flit_reset) begin
      rx_write_valid <= 1'b0;
    end else begin
      rx_write_valid <= in_order;
    end
  end

  always @(posedge clk_flit) begin
    if (in_order) begin
      rx_write_channel <= channel;
      rx_write_address <= flit_sequence[5:0];
      rx_write_last    <= input_flit[323];
      rx_write_header  <= input_flit[319:256];
      rx_write_data    <= input_flit[255:0];
    end
  end

  // EVENTS
  always @(posedge clk_flit) begin
    if (flit_reset) begin
      ev_crc_error      <= 1'b0;
      ev_sequence_error <= 1'b0;
    end else begin
      ev_crc_error      <= input_valid & ~crc_good;
      ev_sequence_error <= gap;
    end
  end

endmodule
