`timescale 1ns/1ps

// Rising edges of each macro pair's clock, with its access enable and at its gate's output.
module macro_enables #(
  parameter string SIDE = "replay"
) (
  input wire       clk,
  input wire [3:0] access,
  input wire [3:0] gated_clk
);

  longint edges;
  longint enabled [4];
  longint passed [4];

  always @(posedge clk) begin
    edges <= edges + 1;
    for (int pair = 0; pair < 4; pair++)
      if (access[pair] === 1'b1)
        enabled[pair] <= enabled[pair] + 1;
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    always @(posedge gated_clk[pair])
      passed[pair] <= passed[pair] + 1;
  end

  final begin
    for (int pair = 0; pair < 4; pair++)
      $display("ENABLES %s %0d edges %0d enabled %0d passed %0d end_ns %0.3f",
               SIDE, pair, edges, enabled[pair], passed[pair], $realtime);
  end

endmodule

bind replay_buffer macro_enables #(.SIDE("replay")) u_macro_enables (
  .clk      (clk_flit),
  .access   ({g_channel[3].access, g_channel[2].access, g_channel[1].access, g_channel[0].access}),
  .gated_clk({g_channel[3].memory_clk, g_channel[2].memory_clk, g_channel[1].memory_clk, g_channel[0].memory_clk})
);

bind rx_buffer macro_enables #(.SIDE("receive")) u_macro_enables (
  .clk      (clk_core),
  .access   ({g_channel[3].access, g_channel[2].access, g_channel[1].access, g_channel[0].access}),
  .gated_clk({g_channel[3].memory_clk, g_channel[2].memory_clk, g_channel[1].memory_clk, g_channel[0].memory_clk})
);
