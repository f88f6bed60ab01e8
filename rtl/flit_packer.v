// Packer register, sequence numbers, count insertion, CRC and flit output register.
module flit_packer (
  input  wire         clk_core,
  input  wire         clk_flit,
  input  wire         core_reset,
  input  wire         flit_reset,
  input  wire         link_up,
  input  wire         link_up_next,
  input  wire         sb_edge,
  input  wire         link_clear,

  // GRANTED BEAT
  input  wire [3:0]   grant,
  input  wire [63:0]  grant_hdr,
  input  wire [255:0] grant_data,
  input  wire         grant_last,
  output wire         packer_valid,
  output reg  [27:0]  next_sequence,

  // REPLAY BUFFER
  output wire [330:0] packer_flit,          // flit bits 330:0
  output wire         take_new,
  output wire         take_replay,
  input  wire         replay_busy,
  input  wire         replay_valid,
  input  wire [330:0] replay_flit,

  // RECEIVE SIDE COUNTS
  input  wire [27:0]  rx_ack_count,
  input  wire [3:0]   rx_nak_request,
  input  wire         rx_ack_only_request,
  input  wire [27:0]  rx_credit_count,

  input  wire [7:0]   cfg_idle_ack_interval,

  // ADAPTER
  output wire         flit_tx_valid,
  output wire [511:0] flit_tx_data,
  input  wire         flit_tx_ready,
  output wire         tx_load,
  output wire [3:0]   tx_load_nak
);

  // CRC-16 CONSTANTS
  // The CRC is linear in the message, so every check bit is a fixed parity
  // of message bits. Bit 495 enters first, so message bit i still passes
  // through i shifts after it enters.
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

  // packer register, core domain
  reg         packer_phase;                 // toggles on each grant
  reg [1:0]   packer_channel;
  reg         packer_last;
  reg [6:0]   packer_sequence;
  reg [63:0]  packer_hdr;
  reg [255:0] packer_data;

  // flit output register, flit domain
  reg         taken_phase;                  // toggles when the packer register is taken
  reg         out_valid;
  reg         tx_valid;                     // out_valid and link_up, on the port
  reg [390:0] out_message;
  reg [15:0]  out_crc;
  reg [7:0]   idle_count;

  wire         granted;
  reg  [6:0]   grant_sequence;
  wire         out_free;
  wire         tx_sent;
  reg          out_valid_next;
  wire         link_up_after;
  wire         load;
  wire         select_new;
  wire         select_ack;
  wire         ack_wanted;
  wire [330:0] payload;
  wire [390:0] message;
  wire [15:0]  crc;
  integer      channel;
  genvar       check;

  // PACKER REGISTER
  assign granted = |grant;

  always @* begin
    grant_sequence = 7'd0;
    for (channel = 0; channel < 4; channel = channel + 1) begin
      grant_sequence = grant_sequence | ({7{grant[channel]}} & next_sequence[7*channel +: 7]);
    end
  end

  // A beat that waits in the packer register when the link goes down is
  // dropped with the replay buffer, as it already left staging.
  always @(posedge clk_core) begin
    if (core_reset) begin
      packer_phase <= 1'b0;
    end else if (link_clear) begin
      packer_phase <= taken_phase;
    end else if (granted) begin
      packer_phase <= ~packer_phase;
    end
  end

  always @(posedge clk_core) begin
    if (granted) begin
      packer_channel  <= {grant[3] | grant[2], grant[3] | grant[1]};
      packer_last     <= grant_last;
      packer_sequence <= grant_sequence;
      packer_hdr      <= grant_hdr;
      packer_data     <= grant_data;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset | link_clear) begin
      next_sequence <= 28'd0;
    end else begin
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (grant[channel]) begin
          next_sequence[7*channel +: 7] <= next_sequence[7*channel +: 7] + 7'd1;
        end
      end
    end
  end

  assign packer_valid = packer_phase ^ taken_phase;
  assign packer_flit  = {packer_sequence, packer_last, packer_channel, 1'b1, packer_hdr, packer_data};

  // SOURCE SELECT
  // Replayed flits go first, then the packer register, then an ack-only
  // flit, which is loaded only into an empty output register. Every flit
  // loaded takes the ack and nak requests and clears them, so a request
  // raised while a flit waits on the port goes in a later flit.
  assign out_free    = ~out_valid | flit_tx_ready;
  assign select_new  = ~replay_valid & ~replay_busy & packer_valid;
  assign ack_wanted  = rx_ack_only_request | (|rx_nak_request) | (idle_count >= cfg_idle_ack_interval);
  assign select_ack  = ~out_valid & ack_wanted;
  assign take_replay = link_up & out_free & replay_valid;
  assign take_new    = link_up & out_free & select_new;
  assign load        = link_up & out_free & (replay_valid | select_new | select_ack);

  always @(posedge clk_flit) begin
    if (flit_reset) begin
      taken_phase <= 1'b0;
    end else if (take_new) begin
      taken_phase <= ~taken_phase;
    end
  end

  // COUNT INSERTION AND CRC
  assign payload = ({331{replay_valid}} & replay_flit) | ({331{select_new}} & packer_flit);
  assign message = {rx_credit_count, rx_nak_request, rx_ack_count, payload};

  generate
    for (check = 0; check < 16; check = check + 1) begin : g_crc
      localparam [495:0] MASK = crc_mask(check);
      assign crc[check] = CRC_START[check] ^ (^(message & MASK[390:0]));
    end
  endgenerate

  // FLIT OUTPUT REGISTER
  // The register holds while the adapter is not ready. It is emptied when
  // the link is not up, so no flit is offered outside the up state.
  always @(posedge clk_flit) begin
    if (flit_reset | ~link_up) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= replay_valid | select_new | select_ack;
    end
  end

  // PORT VALID REGISTER
  // out_valid as the block above takes it.
  always @* begin
    if (flit_reset | ~link_up) begin
      out_valid_next = 1'b0;
    end else if (out_free) begin
      out_valid_next = replay_valid | select_new | select_ack;
    end else begin
      out_valid_next = out_valid;
    end
  end

  // Every sideband edge is also a flit edge, so registering the next
  // states of both terms gives the port the product of the two registers
  // in every cycle, from one flit_clk register.
  assign link_up_after = sb_edge ? link_up_next : link_up;

  always @(posedge clk_flit) begin
    tx_valid <= out_valid_next & link_up_after;
  end

  // The port must show out_valid and link_up as they stand after each flit
  // edge, so each edge checks what the one before it left. The case
  // equality lets the unknown values before the first reset pass.
  always @(posedge clk_flit) begin
    assert (tx_valid === (out_valid & link_up));
  end

  always @(posedge clk_flit) begin
    if (load) begin
      out_message <= message;
      out_crc     <= crc;
    end
  end

  assign flit_tx_valid = tx_valid;
  assign flit_tx_data  = {out_crc, 105'd0, out_message};
  assign tx_sent       = out_valid & link_up & flit_tx_ready;
  assign tx_load       = load;
  assign tx_load_nak   = message[362:359];

  // IDLE ACK TIMER
  always @(posedge clk_flit) begin
    if (flit_reset | ~link_up | tx_sent) begin
      idle_count <= 8'd0;
    end else begin
      idle_count <= idle_count + 8'd1;
    end
  end

endmodule
