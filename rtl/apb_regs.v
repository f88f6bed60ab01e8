// APB bridge to the core-domain registers and the event counters.
module apb_regs (
  // APB
  input  wire        apb_clk,
  input  wire        apb_rst_n,
  input  wire        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        apb_penable,           // the bridge needs only psel
  input  wire [31:0] apb_pwdata,            // no register uses bits 31:12
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // CORE-DERIVED DOMAINS
  input  wire        clk_core,
  input  wire        clk_flit,
  input  wire        clk_sb,
  input  wire        core_reset,
  input  wire        flit_reset,
  input  wire        sb_reset,
  input  wire        flit_edge_next,
  input  wire        sb_edge_next,

  // CONFIGURATION
  output reg         cfg_link_enable,
  output reg  [11:0] cfg_replay_timeout,
  output reg  [7:0]  cfg_idle_ack_interval,

  // STATUS
  input  wire        link_up,
  input  wire        link_clear,
  input  wire [5:0]  hazard_count,

  // EVENTS
  input  wire        ev_hazard_hold,        // core
  input  wire        ev_replay,             // flit
  input  wire        ev_crc_error,          // flit
  input  wire        ev_sequence_error,     // flit
  input  wire        ev_protocol_error,     // flit
  input  wire        ev_sideband_error,     // sb
  input  wire        ev_link_up             // sb
);

  localparam [11:0] ADDRESS_ID             = 12'h000;
  localparam [11:0] ADDRESS_CONTROL        = 12'h004;
  localparam [11:0] ADDRESS_STATUS         = 12'h008;
  localparam [11:0] ADDRESS_REPLAY_TIMEOUT = 12'h00C;
  localparam [11:0] ADDRESS_IDLE_ACK       = 12'h010;
  localparam [11:0] ADDRESS_CRC_ERROR      = 12'h020;
  localparam [11:0] ADDRESS_SEQUENCE_ERROR = 12'h024;
  localparam [11:0] ADDRESS_REPLAY         = 12'h028;
  localparam [11:0] ADDRESS_LINK_RESET     = 12'h02C;
  localparam [11:0] ADDRESS_HAZARD_HOLD    = 12'h030;
  localparam [11:0] ADDRESS_PROTOCOL_ERROR = 12'h034;
  localparam [31:0] BLOCK_ID               = 32'h5649_0001;
  localparam [15:0] COUNT_LIMIT            = 16'hFFFF;

  // APB domain
  reg         apb_request;
  reg  [1:0]  apb_settle;                   // cycles with the acknowledge seen
  reg         apb_write;
  reg  [11:0] apb_address;
  reg  [11:0] apb_write_data;
  reg         apb_ready;
  reg         apb_error;
  reg  [31:0] apb_read_data;
  wire        apb_reset;
  wire        apb_acknowledge;
  wire        apb_core_down;
  wire        apb_start;
  wire        apb_fail;
  wire        apb_finish;

  // core domain
  reg         core_ready;                   // old requests have been seen low
  reg         core_acknowledge;
  reg         core_error;
  reg  [31:0] core_read_data;
  wire        core_request;
  wire        core_access;
  reg  [31:0] read_value;
  reg         address_known;
  reg         read_only;
  reg  [5:0]  clear_select;
  wire        write_allowed;
  wire [5:0]  clear;
  reg  [15:0] hazard_hold_count;
  reg  [15:0] protocol_error_count;
  reg  [2:0]  clear_flit;                   // crc, sequence, replay
  reg         clear_sb;
  wire        protocol_event;

  // flit and sideband domains
  reg  [15:0] crc_error_count;
  reg  [15:0] sequence_error_count;
  reg  [15:0] replay_count;
  reg  [15:0] link_reset_count;

  // APB RESET AND SYNCHRONIZERS
  // The acknowledge and core-down synchronizers are not reset with the APB
  // side, so after an APB reset the bridge sees the true core state and never
  // starts an access while the acknowledge of an earlier one is still high.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_apb_reset_sync (
    .clk     (apb_clk),
    .reset   (1'b0),
    .async_in(~apb_rst_n),
    .sync_out(apb_reset)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_apb_acknowledge_sync (
    .clk     (apb_clk),
    .reset   (1'b0),
    .async_in(core_acknowledge),
    .sync_out(apb_acknowledge)
  );

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_apb_core_down_sync (
    .clk     (apb_clk),
    .reset   (1'b0),
    .async_in(~core_ready),
    .sync_out(apb_core_down)
  );

  // APB SIDE
  // The access ends two cycles after the acknowledge is seen. A core reset
  // that starts in those cycles still reaches the bridge through the
  // core-down synchronizer and ends the access with an error.
  assign apb_start  = apb_psel & ~apb_request & ~apb_ready & ~apb_acknowledge & ~apb_core_down;
  assign apb_fail   = apb_psel & ~apb_ready & apb_core_down;
  assign apb_finish = apb_request & apb_acknowledge & apb_settle[1] & ~apb_core_down;

  always @(posedge apb_clk) begin
    if (apb_reset | ~apb_request) begin
      apb_settle <= 2'd0;
    end else if (apb_acknowledge & ~apb_settle[1]) begin
      apb_settle <= apb_settle + 2'd1;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_request   <= 1'b0;
      apb_ready     <= 1'b0;
      apb_error     <= 1'b0;
      apb_read_data <= 32'd0;
    end else begin
      apb_ready     <= apb_fail | apb_finish;
      apb_error     <= apb_fail | (apb_finish & core_error);
      apb_read_data <= core_read_data & {32{apb_finish}};
      if (apb_start) begin
        apb_request <= 1'b1;
      end else if (apb_fail | apb_finish) begin
        apb_request <= 1'b0;
      end
    end
  end

  // The access fields are held for the core while the request is high.
  always @(posedge apb_clk) begin
    if (apb_start) begin
      apb_write      <= apb_pwrite;
      apb_address    <= apb_paddr;
      apb_write_data <= apb_pwdata[11:0];
    end
  end

  assign apb_pready  = apb_ready;
  assign apb_pslverr = apb_error;
  assign apb_prdata  = apb_read_data;

  // CORE SIDE HANDSHAKE
  // A request still high after a core reset is old and is only waited out.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_core_request_sync (
    .clk     (clk_core),
    .reset   (core_reset),
    .async_in(apb_request),
    .sync_out(core_request)
  );

  assign core_access = core_ready & core_request & ~core_acknowledge;

  always @(posedge clk_core) begin
    if (core_reset) begin
      core_ready       <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      core_ready <= core_ready | ~core_request;
      if (core_access) begin
        core_acknowledge <= 1'b1;
      end else if (!core_request) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // The error and read data are not reset, because the APB side can still
  // take them in the cycles before it sees the acknowledge fall.
  always @(posedge clk_core) begin
    if (core_access) begin
      core_error     <= ~address_known | (apb_write & read_only);
      core_read_data <= read_value & {32{~apb_write}};
    end
  end

  // REGISTER MAP
  always @* begin
    read_value    = 32'd0;
    address_known = 1'b1;
    read_only     = 1'b0;
    clear_select  = 6'd0;
    case (apb_address)
      ADDRESS_ID: begin
        read_value = BLOCK_ID;
        read_only  = 1'b1;
      end
      ADDRESS_CONTROL: begin
        read_value = {31'd0, cfg_link_enable};
      end
      ADDRESS_STATUS: begin
        read_value = {18'd0, hazard_count, 6'd0, link_up, link_up | link_clear};
        read_only  = 1'b1;
      end
      ADDRESS_REPLAY_TIMEOUT: begin
        read_value = {20'd0, cfg_replay_timeout};
      end
      ADDRESS_IDLE_ACK: begin
        read_value = {24'd0, cfg_idle_ack_interval};
      end
      ADDRESS_CRC_ERROR: begin
        read_value   = {16'd0, crc_error_count};
        clear_select = 6'b000001;
      end
      ADDRESS_SEQUENCE_ERROR: begin
        read_value   = {16'd0, sequence_error_count};
        clear_select = 6'b000010;
      end
      ADDRESS_REPLAY: begin
        read_value   = {16'd0, replay_count};
        clear_select = 6'b000100;
      end
      ADDRESS_LINK_RESET: begin
        read_value   = {16'd0, link_reset_count};
        clear_select = 6'b001000;
      end
      ADDRESS_HAZARD_HOLD: begin
        read_value   = {16'd0, hazard_hold_count};
        clear_select = 6'b010000;
      end
      ADDRESS_PROTOCOL_ERROR: begin
        read_value   = {16'd0, protocol_error_count};
        clear_select = 6'b100000;
      end
      default: begin
        address_known = 1'b0;
      end
    endcase
  end

  assign write_allowed = core_access & apb_write & address_known & ~read_only;
  assign clear         = clear_select & {6{write_allowed}};

  // CONFIGURATION
  always @(posedge clk_core) begin
    if (core_reset) begin
      cfg_link_enable       <= 1'b1;
      cfg_replay_timeout    <= 12'h100;
      cfg_idle_ack_interval <= 8'h20;
    end else if (write_allowed) begin
      if (apb_address == ADDRESS_CONTROL) begin
        cfg_link_enable <= apb_write_data[0];
      end
      if (apb_address == ADDRESS_REPLAY_TIMEOUT) begin
        cfg_replay_timeout <= apb_write_data[11:0];
      end
      if (apb_address == ADDRESS_IDLE_ACK) begin
        cfg_idle_ack_interval <= apb_write_data[7:0];
      end
    end
  end

  // CORE COUNTERS
  // Flit and sideband pulses last a whole cycle of their clock, so each is
  // taken once, in the core cycle that ends on that clock's edge.
  assign protocol_event = (ev_protocol_error & flit_edge_next) | (ev_sideband_error & sb_edge_next);

  always @(posedge clk_core) begin
    if (core_reset | clear[4]) begin
      hazard_hold_count <= 16'd0;
    end else if (ev_hazard_hold & (hazard_hold_count != COUNT_LIMIT)) begin
      hazard_hold_count <= hazard_hold_count + 16'd1;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset | clear[5]) begin
      protocol_error_count <= 16'd0;
    end else if (protocol_event & (protocol_error_count != COUNT_LIMIT)) begin
      protocol_error_count <= protocol_error_count + 16'd1;
    end
  end

  // COUNTER CLEARS FOR THE DIVIDED DOMAINS
  // A clear is held until the core cycle that ends on the counter's clock
  // edge, so the counter sees it exactly once.
  always @(posedge clk_core) begin
    if (core_reset) begin
      clear_flit <= 3'd0;
      clear_sb   <= 1'b0;
    end else begin
      clear_flit <= clear[2:0] | (clear_flit & {3{~flit_edge_next}});
      clear_sb   <= clear[3] | (clear_sb & ~sb_edge_next);
    end
  end

  // FLIT COUNTERS
  always @(posedge clk_flit) begin
    if (flit_reset | clear_flit[0]) begin
      crc_error_count <= 16'd0;
    end else if (ev_crc_error & (crc_error_count != COUNT_LIMIT)) begin
      crc_error_count <= crc_error_count + 16'd1;
    end
  end

  always @(posedge clk_flit) begin
    if (flit_reset | clear_flit[1]) begin
      sequence_error_count <= 16'd0;
    end else if (ev_sequence_error & (sequence_error_count != COUNT_LIMIT)) begin
      sequence_error_count <= sequence_error_count + 16'd1;
    end
  end

  always @(posedge clk_flit) begin
    if (flit_reset | clear_flit[2]) begin
      replay_count <= 16'd0;
    end else if (ev_replay & (replay_count != COUNT_LIMIT)) begin
      replay_count <= replay_count + 16'd1;
    end
  end

  // SIDEBAND COUNTER
  always @(posedge clk_sb) begin
    if (sb_reset | clear_sb) begin
      link_reset_count <= 16'd0;
    end else if (ev_link_up & (link_reset_count != COUNT_LIMIT)) begin
      link_reset_count <= link_reset_count + 16'd1;
    end
  end

endmodule
