// Root clock gates, divider enables and domain resets for the core, flit and sideband clocks.
module clock_reset (
  input  wire core_clk,
  input  wire core_rst_n,
  input  wire div_align,
  input  wire scan_mode,
  output wire clk_core,
  output wire clk_flit,
  output wire clk_sb,
  output wire core_reset,
  output wire flit_reset,
  output wire sb_reset,
  output wire flit_edge_next,
  output wire sb_edge_next,
  output wire sb_edge
);

  reg       core_enable;
  reg       flit_enable;
  reg       sb_enable;
  reg [1:0] phase;
  reg [1:0] stall_count;
  reg       align_capture;                  // leaf register on clk_core
  reg       aligned;
  reg       flit_hold;                      // flit domain waits for div_align
  reg       sb_hold;                        // sideband domain waits for div_align

  wire       stalled;
  reg  [1:0] phase_next;
  reg  [1:0] stall_next;

  // CORE RESET SYNCHRONIZER
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk     (core_clk),
    .reset   (1'b0),
    .async_in(~core_rst_n),
    .sync_out(core_reset)
  );

  // ROOT GATES
  clock_gate u_core_gate (
    .clk        (core_clk),
    .enable     (core_enable),
    .test_enable(scan_mode),
    .gated_clk  (clk_core)
  );

  clock_gate u_flit_gate (
    .clk        (core_clk),
    .enable     (flit_enable),
    .test_enable(scan_mode),
    .gated_clk  (clk_flit)
  );

  clock_gate u_sb_gate (
    .clk        (core_clk),
    .enable     (sb_enable),
    .test_enable(scan_mode),
    .gated_clk  (clk_sb)
  );

  // The core gate enable is set by the first reset cycle and never cleared.
  always @(posedge core_clk) begin
    core_enable <= core_enable | core_reset;
  end

  // ALIGNMENT CAPTURE
  always @(posedge clk_core) begin
    if (core_reset) begin
      align_capture <= 1'b0;
    end else begin
      align_capture <= div_align;
    end
  end

  // ENABLE COUNTER
  // A stall holds the phase and both enables low, so a divided period only
  // grows. The stall length brings the phase to the count of core edges
  // since the edge that sampled div_align.
  assign stalled = |stall_count;

  always @* begin
    phase_next = phase + {1'b0, ~stalled};
    stall_next = stall_count - {1'b0, stalled};
    if (align_capture) begin
      stall_next = phase_next - 2'd1;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      phase       <= 2'd0;
      stall_count <= 2'd0;
      flit_enable <= 1'b1;
      sb_enable   <= 1'b1;
      aligned     <= 1'b0;
    end else begin
      phase       <= phase_next;
      stall_count <= stall_next;
      flit_enable <= ~|stall_next & phase_next[0];
      sb_enable   <= ~|stall_next & (&phase_next);
      aligned     <= aligned | align_capture;
    end
  end

  assign flit_edge_next = flit_enable;
  assign sb_edge_next   = sb_enable;

  // The sideband clock ticks on the coming core edge when its gate is
  // enabled, or always in scan mode, where both gates are bypassed.
  assign sb_edge = sb_enable | scan_mode;

  // DIVIDED DOMAIN RESETS
  // The synchronizer's output resets both domains at their first edge after
  // it rises, the same edge at which the packer register is reset. Only the
  // hold until div_align is registered in each domain.
  always @(posedge clk_flit) begin
    if (core_reset) begin
      flit_hold <= 1'b1;
    end else begin
      flit_hold <= ~aligned;
    end
  end

  // The sideband hold also ends on the captured pulse itself, so that the
  // domain is out of reset by edge 8 after div_align, even when its last
  // edge before the long period comes right after the pulse.
  always @(posedge clk_sb) begin
    if (core_reset) begin
      sb_hold <= 1'b1;
    end else begin
      sb_hold <= ~(aligned | align_capture);
    end
  end

  assign flit_reset = core_reset | flit_hold;
  assign sb_reset   = core_reset | sb_hold;

endmodule
