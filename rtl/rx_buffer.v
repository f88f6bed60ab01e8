// Per-channel receive memories, written and read on alternate core cycles.
module rx_buffer (
  input  wire         clk_core,
  input  wire         scan_mode,
  input  wire         core_reset,
  input  wire         flit_edge_next,
  input  wire         link_clear,

  // CHECKED BEAT
  input  wire         rx_write_valid,
  input  wire [1:0]   rx_write_channel,
  input  wire [5:0]   rx_write_address,
  input  wire         rx_write_last,
  input  wire [63:0]  rx_write_header,
  input  wire [255:0] rx_write_data,

  // RING EGRESS
  input  wire [3:0]   read_grant,
  input  wire         egress_busy,
  output reg  [3:0]   beat_available,
  output reg  [255:0] read_data,
  output reg  [63:0]  read_header,
  output reg          read_last,

  output wire [27:0]  rx_credit_count,
  output reg          rx_drain_done
);

  reg  [27:0]   write_count;
  reg  [27:0]   read_count;                 // also the credit count
  reg  [3:0]    read_done;
  reg  [1:0]    read_channel;

  reg  [27:0]   write_count_next;
  reg  [27:0]   read_count_next;
  reg  [3:0]    available_next;
  wire [3:0]    write_enable;
  wire [1023:0] low_data;
  wire [1023:0] high_data;
  wire          drained;
  integer       index;

  genvar channel;

  // MEMORIES
  // The write phase is the core cycle that ends on a flit edge, so a checked
  // beat is written exactly once even when an alignment stall stretches the
  // flit cycle. Reads use the other cycles. The pair's clock runs only in
  // the cycles that access it, and the macros keep their own enable.
  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_channel
      wire         access;
      wire         memory_clk;
      wire [5:0]   address;
      wire [255:0] high_write;

      assign write_enable[channel] = flit_edge_next & rx_write_valid & (rx_write_channel == channel);
      assign access     = write_enable[channel] | read_grant[channel];
      assign address    = flit_edge_next ? rx_write_address : read_count[7*channel +: 6];
      assign high_write = {188'd0, rx_write_last, 3'd0, rx_write_header};

      clock_gate u_clock_gate (
        .clk        (clk_core),
        .enable     (access),
        .test_enable(scan_mode),
        .gated_clk  (memory_clk)
      );

      sram_64x256 u_low (
        .clk       (memory_clk),
        .enable    (access),
        .write     (flit_edge_next),
        .address   (address),
        .write_data(rx_write_data),
        .read_data (low_data[256*channel +: 256])
      );

      sram_64x256 u_high (
        .clk       (memory_clk),
        .enable    (access),
        .write     (flit_edge_next),
        .address   (address),
        .write_data(high_write),
        .read_data (high_data[256*channel +: 256])
      );
    end
  endgenerate

  // READ SELECT
  always @(posedge clk_core) begin
    if (|read_grant) begin
      read_channel <= {read_grant[3] | read_grant[2], read_grant[3] | read_grant[1]};
    end
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      read_done <= 4'd0;
    end else begin
      read_done <= read_grant;
    end
  end

  always @* begin
    read_data   = low_data[256*read_channel +: 256];
    read_header = high_data[256*read_channel +: 64];
    read_last   = high_data[256*read_channel + 67];
  end

  // COUNTS AND DRAIN
  // A read is counted one cycle after its grant, which keeps the count adder
  // off the grant path. Egress grants at most every second cycle, so the
  // stale flag in between is never used. A beat still in the write stage
  // holds off the drain, because it was accepted before the link left the up
  // state.
  assign drained = link_clear & ~rx_write_valid & ~egress_busy & ~|beat_available;

  always @* begin
    for (index = 0; index < 4; index = index + 1) begin
      write_count_next[7*index +: 7] = write_count[7*index +: 7] + {6'd0, write_enable[index]};
      read_count_next[7*index +: 7]  = read_count[7*index +: 7] + {6'd0, read_done[index]};
      available_next[index]          = write_count_next[7*index +: 7] != read_count_next[7*index +: 7];
    end
  end

  always @(posedge clk_core) begin
    if (core_reset | drained) begin
      write_count    <= 28'd0;
      read_count     <= 28'd0;
      beat_available <= 4'd0;
    end else begin
      write_count    <= write_count_next;
      read_count     <= read_count_next;
      beat_available <= available_next;
    end
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      rx_drain_done <= 1'b0;
    end else begin
      rx_drain_done <= drained;
    end
  end

  assign rx_credit_count = read_count;

endmodule
