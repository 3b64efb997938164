// Storage latch model for Verilator

`timescale 1ns / 1ps

// The kit's model of this latch reads signals that only its timing checks drive, and Verilator drops those checks.
// The output moves 1 ps after the gate opens, so that a register clocked on the edge that opens the latch takes the
// old value, as it does in the netlist.
module sg13g2_dlhrq_1 (
  input  logic D,
  input  logic GATE,
  input  logic RESET_B,
  output logic Q
);

  always @(D or GATE or RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else if (GATE) begin
      Q <= #0.001 D;
    end
  end

endmodule
