// Kit cell models for Verilator

// The kit's own models lose their specify blocks in this simulator, which leaves the latch's delayed
// reset undriven, so a latch cell read back zero. These follow the cells' Liberty functions.

module sg13g2_mux2_1 (
  output X,
  input  A0,
  input  A1,
  input  S
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;
endmodule

module sg13g2_dlhrq_1 (
  output reg Q,
  input      D,
  input      GATE,
  input      RESET_B
);
  always @(D or GATE or RESET_B) begin
    if (!RESET_B) Q = 1'b0;
    else if (GATE) Q = D;
  end
endmodule
