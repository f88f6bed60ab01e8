// Link state machine and the link-reset exchange over the sideband.
module link_ctrl (
  input  wire        clk_sb,
  input  wire        sb_reset,

  // SIDEBAND PORT
  input  wire        sb_rx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] sb_rx_data,            // bits 27:8 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output reg         sb_tx_valid,
  output wire [31:0] sb_tx_data,

  // CONTROL AND CLEARING
  input  wire        cfg_link_enable,
  input  wire        tx_clear_done,
  input  wire        rx_drain_done,
  input  wire        tx_protocol_error,
  output reg         link_up,
  output reg         link_up_next,
  output reg         link_clear,

  // EVENTS
  output reg         ev_link_up,
  output reg         ev_protocol_error
);

  localparam [3:0] LINK_REQ     = 4'd1;
  localparam [3:0] LINK_ACK     = 4'd2;
  localparam [3:0] LINK_REQ_ACK = 4'd3;
  localparam [3:0] LINK_ERROR   = 4'd4;
  localparam [7:0] RECEIVE_DEPTH = 8'd64;
  localparam [7:0] ERROR_WINDOW  = 8'd1;
  localparam [7:0] ERROR_DEPTH   = 8'd2;

  reg [3:0] tx_type;
  reg [7:0] tx_argument;
  reg       request_sent;                   // own request out since entering down
  reg       answer_owed;                    // peer request seen while clearing
  reg       ack_received;
  reg       ack_sent;
  reg       rx_word_valid;                  // sideband input register
  reg [3:0] rx_word_type;
  reg [7:0] rx_word_argument;

  wire [3:0] rx_type;
  wire [7:0] rx_argument;
  wire       rx_link_word;
  wire       rx_depth_bad;
  wire       rx_unknown;
  wire       rx_request;
  wire       rx_ack;
  wire       owe_answer;
  wire       have_ack;
  wire       down_send;
  wire [3:0] down_type;

  // SIDEBAND INPUT REGISTER
  always @(posedge clk_sb) begin
    if (sb_reset) begin
      rx_word_valid <= 1'b0;
    end else begin
      rx_word_valid <= sb_rx_valid;
    end
  end

  always @(posedge clk_sb) begin
    rx_word_type     <= sb_rx_data[31:28];
    rx_word_argument <= sb_rx_data[7:0];
  end

  // RECEIVED WORD
  assign rx_type      = rx_word_type;
  assign rx_argument  = rx_word_argument;
  assign rx_link_word = rx_word_valid & (rx_type[3:2] == 2'b00) & (rx_type[1:0] != 2'b00);
  assign rx_depth_bad = rx_link_word & (rx_argument != RECEIVE_DEPTH);
  assign rx_unknown   = rx_word_valid & ~rx_link_word & (rx_type != LINK_ERROR);
  assign rx_request   = rx_link_word & ~rx_depth_bad & rx_type[0];
  assign rx_ack       = rx_link_word & ~rx_depth_bad & rx_type[1];

  // WORD TO SEND IN DOWN
  // A peer request is answered with LINK_REQ_ACK until an acknowledgement has
  // arrived, so the answer also repeats a request the peer may have lost in reset.
  // A plain LINK_REQ means the peer has started over, so an acknowledgement it
  // sent before then no longer counts.
  assign owe_answer = answer_owed | rx_request;
  assign have_ack   = rx_ack | (ack_received & ~rx_request);
  assign down_send  = owe_answer | ~request_sent;
  assign down_type  = ~owe_answer ? LINK_REQ : (have_ack ? LINK_ACK : LINK_REQ_ACK);

  // NEXT LINK STATE
  // link_up as the state block below takes it. The flit domain registers it
  // with its own valid, and the receive check takes it as the link state, so
  // that a flit sampled with the word that brings the link up belongs to the
  // new link, as it did before the input register.
  always @* begin
    link_up_next = link_up;
    if (sb_reset) begin
      link_up_next = 1'b0;
    end else if (link_up) begin
      if (!cfg_link_enable | tx_protocol_error | rx_depth_bad | rx_request) begin
        link_up_next = 1'b0;
      end
    end else if (!link_clear & cfg_link_enable & !rx_depth_bad) begin
      if (have_ack & (ack_sent | owe_answer)) begin
        link_up_next = 1'b1;
      end
    end
  end

  // STATE
  always @(posedge clk_sb) begin
    if (sb_reset) begin
      link_up           <= 1'b0;
      link_clear        <= 1'b1;
      request_sent      <= 1'b0;
      answer_owed       <= 1'b0;
      ack_received      <= 1'b0;
      ack_sent          <= 1'b0;
      sb_tx_valid       <= 1'b0;
      tx_type           <= 4'd0;
      tx_argument       <= 8'd0;
      ev_link_up        <= 1'b0;
      ev_protocol_error <= 1'b0;
    end else begin
      sb_tx_valid       <= 1'b0;
      ev_link_up        <= 1'b0;
      ev_protocol_error <= rx_unknown | rx_depth_bad;

      if (link_up) begin
        if (!cfg_link_enable) begin
          link_up     <= 1'b0;
          link_clear  <= 1'b1;
          answer_owed <= 1'b0;
        end else if (tx_protocol_error | rx_depth_bad) begin
          link_up     <= 1'b0;
          link_clear  <= 1'b1;
          answer_owed <= 1'b0;
          sb_tx_valid <= 1'b1;
          tx_type     <= LINK_ERROR;
          tx_argument <= rx_depth_bad ? ERROR_DEPTH : ERROR_WINDOW;
        end else if (rx_request) begin
          link_up     <= 1'b0;
          link_clear  <= 1'b1;
          answer_owed <= 1'b1;
        end
      end else if (link_clear) begin
        if (rx_request) begin
          answer_owed <= 1'b1;
        end
        if (rx_depth_bad & cfg_link_enable) begin
          sb_tx_valid <= 1'b1;
          tx_type     <= LINK_ERROR;
          tx_argument <= ERROR_DEPTH;
        end
        if (tx_clear_done & rx_drain_done) begin
          link_clear   <= 1'b0;
          request_sent <= 1'b0;
          ack_received <= 1'b0;
          ack_sent     <= 1'b0;
        end
      end else if (!cfg_link_enable) begin
        request_sent <= 1'b0;
        answer_owed  <= 1'b0;
        ack_received <= 1'b0;
        ack_sent     <= 1'b0;
      end else if (rx_depth_bad) begin
        link_clear  <= 1'b1;
        answer_owed <= 1'b0;
        sb_tx_valid <= 1'b1;
        tx_type     <= LINK_ERROR;
        tx_argument <= ERROR_DEPTH;
      end else begin
        if (down_send) begin
          sb_tx_valid <= 1'b1;
          tx_type     <= down_type;
          tx_argument <= RECEIVE_DEPTH;
        end
        request_sent <= 1'b1;
        answer_owed  <= 1'b0;
        ack_received <= have_ack;
        ack_sent     <= ack_sent | owe_answer;
        if (have_ack & (ack_sent | owe_answer)) begin
          link_up    <= 1'b1;
          ev_link_up <= 1'b1;
        end
      end
    end
  end

  assign sb_tx_data = {tx_type, 20'd0, tx_argument};

endmodule
