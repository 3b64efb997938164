// Storage latch word

module storage_latch #(
  parameter int WIDTH = 1
) (
  input  logic             gate,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Use the kit's latch, so that a register that samples it on the edge that opens it takes the old value in every
  // simulator, as the gate-level netlist does
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    sg13g2_dlhrq_1 u_cell (
      .D       (d[b]),
      .GATE    (gate),
      .RESET_B (reset_n),
      .Q       (q[b])
    );
  end

endmodule
