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

  logic        pair_valid;
  logic        pair_ping;
  logic [11:0] pair_range;
  logic [4:0]  pair_elem;
  logic [4:0]  pair_shift;
  logic [39:0] pair_re;
  logic [39:0] pair_im;
  logic [39:0] third_re;
  logic [39:0] third_im;

  logic        sum_valid;
  logic        sum_ping;
  logic [11:0] sum_range;
  logic [4:0]  sum_elem;
  logic [4:0]  sum_shift;
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;

  logic        shift_valid;
  logic        shift_ping;
  logic [11:0] shift_range;
  logic [4:0]  shift_elem;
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

  // Add the lanes in two steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      pair_valid <= lane_done;
      sum_valid  <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_done) begin
      pair_ping  <= meta_ping;
      pair_range <= meta_range;
      pair_elem  <= meta_elem;
      pair_shift <= meta_shift;
      pair_re    <= {{4{lane0_re[35]}}, lane0_re} + {{4{lane1_re[35]}}, lane1_re};
      pair_im    <= {{4{lane0_im[35]}}, lane0_im} + {{4{lane1_im[35]}}, lane1_im};
      third_re   <= {{4{lane2_re[35]}}, lane2_re} + {9'd0, rounding};
      third_im   <= {{4{lane2_im[35]}}, lane2_im} + {9'd0, rounding};
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sum_ping  <= pair_ping;
      sum_range <= pair_range;
      sum_elem  <= pair_elem;
      sum_shift <= pair_shift;
      sum_re    <= pair_re + third_re;
      sum_im    <= pair_im + third_im;
    end
  end

  // Shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      shift_ping  <= sum_ping;
      shift_range <= sum_range;
      shift_elem  <= sum_elem;
      shifted_re  <= sum_re >>> sum_shift;
      shifted_im  <= sum_im >>> sum_shift;
    end
  end

  // Saturate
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
      out_valid <= shift_valid;
      if (shift_valid) begin
        out_ping  <= shift_ping;
        out_range <= shift_range;
        out_elem  <= shift_elem;
        out_i     <= limited_re;
        out_q     <= limited_im;
      end
    end
  end

endmodule
