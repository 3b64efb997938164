// FIR output stage

module slice_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_done,
  input  logic [35:0] lane0_re,
  input  logic [35:0] lane0_im,
  input  logic [35:0] lane1_re,
  input  logic [35:0] lane1_im,
  input  logic [35:0] lane2_re,
  input  logic [35:0] lane2_im,
  input  logic        meta_ping,
  input  logic [11:0] meta_range,
  input  logic [4:0]  meta_elem,
  input  logic [4:0]  meta_shift,
  output logic        out_valid,
  output logic        out_ping,
  output logic [11:0] out_range,
  output logic [4:0]  out_elem,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic [30:0] rounding;

  logic        sum_valid;
  logic        shift_valid;
  logic        limit_valid;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  logic signed [39:0] shifted_re;
  logic signed [39:0] shifted_im;
  logic [15:0] limited_re;
  logic [15:0] limited_im;

  // Decode the rounding constant, which settles long before the lanes finish
  // A shift of at most 31 sets bit 30 at the highest, so the constant holds only bits 30 to 0.
  always_ff @(posedge clk) begin
    if (meta_shift == 5'd0) begin
      rounding <= 31'd0;
    end else begin
      rounding <= 31'd1 << (meta_shift - 5'd1);
    end
  end

  // Add the lanes and the rounding constant at once
  // An output leaves the lanes at most once in 15 cycles, since the history schedule takes 15, so one sum register
  // serves the four cycles to the port. The tags and the shift are read from the FIR controller, which holds them
  // until the next output's last read, five cycles or more after this output reaches the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      shift_valid <= 1'b0;
      limit_valid <= 1'b0;
    end else begin
      sum_valid   <= lane_done;
      shift_valid <= sum_valid;
      limit_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_done) begin
      sum_re <= {{4{lane0_re[35]}}, lane0_re} + {{4{lane1_re[35]}}, lane1_re} + {{4{lane2_re[35]}}, lane2_re}
        + {9'd0, rounding};
      sum_im <= {{4{lane0_im[35]}}, lane0_im} + {{4{lane1_im[35]}}, lane1_im} + {{4{lane2_im[35]}}, lane2_im}
        + {9'd0, rounding};
    end
  end

  // Shift and saturate
  assign shifted_re = sum_re >>> meta_shift;
  assign shifted_im = sum_im >>> meta_shift;

  always_comb begin
    if (!shifted_re[39] && (shifted_re[38:15] != 24'd0)) begin
      limited_re = 16'h7fff;
    end else if (shifted_re[39] && (shifted_re[38:15] != 24'hffffff)) begin
      limited_re = 16'h8000;
    end else begin
      limited_re = shifted_re[15:0];
    end
    if (!shifted_im[39] && (shifted_im[38:15] != 24'd0)) begin
      limited_im = 16'h7fff;
    end else if (shifted_im[39] && (shifted_im[38:15] != 24'hffffff)) begin
      limited_im = 16'h8000;
    end else begin
      limited_im = shifted_im[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_ping  <= 1'b0;
      out_range <= 12'd0;
      out_elem  <= 5'd0;
      out_i     <= 16'd0;
      out_q     <= 16'd0;
    end else begin
      out_valid <= limit_valid;
      if (limit_valid) begin
        out_ping  <= meta_ping;
        out_range <= meta_range;
        out_elem  <= meta_elem;
        out_i     <= limited_re;
        out_q     <= limited_im;
      end
    end
  end

  // Check that no output enters while another is on its way to the port, and that the tags and shift hold meanwhile
  // A run may start from any state, and the benches reset the block within their first ten cycles, so the check starts
  // at the sixteenth ($past of a constant is 0 before).
  output_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    $past(1'b1, 16) && (sum_valid || shift_valid || limit_valid) |-> !lane_done && $stable({meta_ping, meta_range, meta_elem, meta_shift}));

endmodule
