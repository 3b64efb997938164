// Storage latch word

module storage_latch #(
  parameter int WIDTH     = 1,
  parameter bit KIT_CELLS = 1'b0
) (
  input  logic             gate,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (KIT_CELLS) begin : g_cells
    // Place one kit latch a bit, with the clear on its reset pin
    // Words with a clear use this. Synthesis keeps registers as written and would put an inferred clear into each
    // bit's data and gate logic, which hangs the reset's release on the word's data path.
    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      sg13g2_dlhrq_1 u_cell (
        .D       (d[b]),
        .GATE    (gate),
        .RESET_B (reset_n),
        .Q       (q[b])
      );
    end
  end else begin : g_process
    // Follow the data while the gate is high, clear while reset_n is low
    // Synthesis maps this to sg13g2_dlhrq_1 and drops the delay. The delay makes a register that samples the word on
    // the edge that opens it take the old value in simulation too, as it does in the netlist; without it Verilator
    // passes the new value. One process a word, where one kit cell a bit in every store made the bench about 30
    // times slower.
    always @(gate or reset_n or d) begin
      if (!reset_n) begin
        q <= #1ps '0;
      end else if (gate) begin
        q <= #1ps d;
      end
    end
  end

endmodule
