// Latch word behind clock gates, one gate a lane

module latch_word #(
  parameter int WIDTH     = 1,
  parameter int LANE      = 8,
  parameter bit KIT_CELLS = 1'b0
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int Lanes = (WIDTH + LANE - 1) / LANE;

  // Open each lane of up to LANE bits through a clock gate of its own
  // A word store's latches lie by bit, so that one gate for a whole word had a tree over the whole store, and the
  // trees of all its words took the same ways. A lane of LANE bits, at most the kit's fanout limit of 8, lies near
  // its gate, so each gate's tree stays short.
  for (genvar l = 0; l < Lanes; l++) begin : g_lane
    localparam int Low  = l * LANE;
    localparam int High = ((Low + LANE < WIDTH) ? Low + LANE : WIDTH) - 1;
    logic lane_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    storage_latch #(
      .WIDTH     (High - Low + 1),
      .KIT_CELLS (KIT_CELLS)
    ) u_latch (
      .gate    (lane_clk),
      .reset_n (reset_n),
      .d       (d[High:Low]),
      .q       (q[High:Low])
    );
  end

endmodule
