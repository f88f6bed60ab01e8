`timescale 1ns/1ps

module reset_x_tb;

  real core_period;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    core_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.35);
    forever #5.0 apb_clk = ~apb_clk;
  end

  // DESIGN
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         div_align = 1'b0;
  wire  [7:0]   scan_out;
  wire  [3:0]   ring_in_credit;
  wire          ring_out_valid;
  wire  [1:0]   ring_out_vc;
  wire          ring_out_last;
  wire  [63:0]  ring_out_hdr;
  wire  [255:0] ring_out_data;
  wire          flit_tx_valid;
  wire  [511:0] flit_tx_data;
  logic         sb_rx_valid = 1'b0;
  logic [31:0]  sb_rx_data = 32'h0;
  wire          sb_tx_valid;
  wire  [31:0]  sb_tx_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic [11:0]  apb_paddr = 12'h000;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  viseu_ioa dut (
    .core_clk       (core_clk),
    .apb_clk        (apb_clk),
    .core_rst_n     (core_rst_n),
    .apb_rst_n      (apb_rst_n),
    .div_align      (div_align),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .ring_in_valid  (1'b0),
    .ring_in_vc     (2'd0),
    .ring_in_last   (1'b0),
    .ring_in_hdr    (64'h0),
    .ring_in_data   (256'h0),
    .ring_in_credit (ring_in_credit),
    .ring_out_valid (ring_out_valid),
    .ring_out_vc    (ring_out_vc),
    .ring_out_last  (ring_out_last),
    .ring_out_hdr   (ring_out_hdr),
    .ring_out_data  (ring_out_data),
    .ring_out_credit(4'hF),
    .flit_tx_valid  (flit_tx_valid),
    .flit_tx_data   (flit_tx_data),
    .flit_tx_ready  (1'b1),
    .flit_rx_valid  (1'b0),
    .flit_rx_data   (512'h0),
    .sb_tx_valid    (sb_tx_valid),
    .sb_tx_data     (sb_tx_data),
    .sb_rx_valid    (sb_rx_valid),
    .sb_rx_data     (sb_rx_data),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (1'b0),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (32'h0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // CORE SIDE
  // The sideband answer brings the link up, so the flit domain also runs after reset.
  int edge_number = 0;
  int low_edges = 0;
  int align_edge = -1;
  int errors = 0;
  int apb_edges = 0;
  bit link_words_seen = 0;
  bit answered = 0;

  always @(negedge core_clk) begin
    edge_number++;
    if (!core_rst_n)
      low_edges++;
    // Scan outputs are left out: in a netlist each shows the last register of its chain,
    // a data register that holds a defined value only after a shift.
    if (low_edges >= 16 && $isunknown({ring_in_credit, ring_out_valid, ring_out_vc, ring_out_last,
                                        flit_tx_valid, sb_tx_valid})) begin
      errors++;
      if (errors <= 10)
        $display("BENCH ERROR edge %0d: unknown control output: ring_in_credit %b ring_out_valid %b vc %b last %b flit_tx_valid %b sb_tx_valid %b",
                 edge_number, ring_in_credit, ring_out_valid, ring_out_vc, ring_out_last, flit_tx_valid, sb_tx_valid);
    end
    core_rst_n <= edge_number >= 24;
    div_align <= edge_number == 28;
    if (edge_number == 29)
      align_edge = 29;
    if (align_edge > 0 && edge_number - align_edge >= 4 && (edge_number - align_edge) % 4 == 0) begin
      sb_rx_valid <= 1'b0;
      if (sb_tx_valid === 1'b1) begin
        link_words_seen = 1;
        if (sb_tx_data[31:28] == 4'd1 && !answered) begin
          sb_rx_valid <= 1'b1;
          sb_rx_data <= 32'h3000_0040;
          answered = 1;
        end
      end
    end
  end

  // APB SIDE
  always @(negedge apb_clk) begin
    apb_edges++;
    if (apb_edges >= 3 && $isunknown({apb_pready, apb_pslverr})) begin
      errors++;
      if (errors <= 10)
        $display("BENCH ERROR apb cycle %0d: unknown APB output: pready %b pslverr %b", apb_edges, apb_pready, apb_pslverr);
    end
    apb_rst_n <= apb_edges >= 3;
    apb_psel <= apb_edges >= 20 && apb_edges < 40;
    apb_penable <= apb_psel && apb_pready !== 1'b1 && apb_edges < 40;
  end

  initial begin
    #(800 * core_period);
    if (!link_words_seen) begin
      errors++;
      $display("BENCH ERROR: the sideband never sent a link word after reset");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
