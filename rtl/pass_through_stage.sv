// Pass-through register stage

module pass_through_stage (
  input  logic         clk,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_side,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_side,
  output logic         out_valid
);

  // The stage belongs to the DMA's pipeline, so it has no reset
  always_ff @(posedge clk) begin
    out_data  <= in_data;
    out_side  <= in_side;
    out_valid <= in_valid;
  end

endmodule
