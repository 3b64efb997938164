// Status pulses

module slice_status (
  input  logic clk,
  input  logic rst_n,
  input  logic mark,
  input  logic applied,
  input  logic frame_error,
  input  logic overrun,
  output logic status_mark,
  output logic status_applied,
  output logic status_frame_error
);

  logic [1:0] owed;
  logic [2:0] errors;
  logic [2:0] remaining;

  // Count two errors in one cycle as two pulses
  assign errors    = {1'b0, owed} + {2'd0, frame_error} + {2'd0, overrun};
  assign remaining = errors - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed               <= 2'd0;
      status_mark        <= 1'b0;
      status_applied     <= 1'b0;
      status_frame_error <= 1'b0;
    end else begin
      status_mark        <= mark;
      status_applied     <= applied;
      status_frame_error <= errors != 3'd0;
      if (errors == 3'd0) begin
        owed <= 2'd0;
      end else if (errors > 3'd4) begin
        owed <= 2'd3;
      end else begin
        owed <= remaining[1:0];
      end
    end
  end

endmodule
