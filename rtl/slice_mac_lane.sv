// Complex MAC lane

module slice_mac_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tap_valid,
  input  logic [3:0]   tap_phase,
  input  logic         tap_zero,
  input  logic [31:0]  tap_newest,
  input  logic [31:0]  tap_sample,
  input  logic [447:0] coefs,
  output logic         done,
  output logic [35:0]  acc_re,
  output logic [35:0]  acc_im
);

  logic [3:0]  coef_index;
  logic [31:0] coef_word;

  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic [31:0] operand_data;
  logic [31:0] operand_coef;

  logic [511:0] coef_table;

  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic signed [23:0] product_rr_high;
  logic signed [23:0] product_rr_low;
  logic signed [23:0] product_qq_high;
  logic signed [23:0] product_qq_low;
  logic signed [23:0] product_qr_high;
  logic signed [23:0] product_qr_low;
  logic signed [23:0] product_rq_high;
  logic signed [23:0] product_rq_low;
  logic signed [32:0] part_rr;
  logic signed [32:0] part_qq;
  logic signed [32:0] part_qr;
  logic signed [32:0] part_rq;

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  // Select the coefficient of this cycle's tap
  always_comb begin
    if (LANE == 0) begin
      coef_index = (tap_phase == 4'd0) ? 4'd0 : 4'd14 - tap_phase;
    end else begin
      coef_index = 4'd13 - tap_phase;
    end
  end

  assign coef_table = {64'd0, coefs};
  assign coef_word  = coef_table[coef_index * 32 +: 32];

  // Register the operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= tap_phase == 4'd0;
    operand_last  <= tap_phase == 4'd13;
    operand_coef  <= coef_word;
    if (tap_zero) begin
      operand_data <= 32'd0;
    end else if ((LANE == 0) && (tap_phase == 4'd0)) begin
      operand_data <= tap_newest;
    end else begin
      operand_data <= tap_sample;
    end
  end

  // Multiply {q, i} data by the {imaginary, real} coefficient in two parts, split at bit 8 of the coefficient
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last  <= operand_last;
    product_rr_high <= $signed(operand_data[15:0]) * $signed(operand_coef[15:8]);
    product_rr_low  <= $signed(operand_data[15:0]) * $signed({1'b0, operand_coef[7:0]});
    product_qq_high <= $signed(operand_data[31:16]) * $signed(operand_coef[31:24]);
    product_qq_low  <= $signed(operand_data[31:16]) * $signed({1'b0, operand_coef[23:16]});
    product_qr_high <= $signed(operand_data[31:16]) * $signed(operand_coef[15:8]);
    product_qr_low  <= $signed(operand_data[31:16]) * $signed({1'b0, operand_coef[7:0]});
    product_rq_high <= $signed(operand_data[15:0]) * $signed(operand_coef[31:24]);
    product_rq_low  <= $signed(operand_data[15:0]) * $signed({1'b0, operand_coef[23:16]});
  end

  // Form the complex product
  assign part_rr = {{1{product_rr_high[23]}}, product_rr_high, 8'd0} + {{9{product_rr_low[23]}}, product_rr_low};
  assign part_qq = {{1{product_qq_high[23]}}, product_qq_high, 8'd0} + {{9{product_qq_low[23]}}, product_qq_low};
  assign part_qr = {{1{product_qr_high[23]}}, product_qr_high, 8'd0} + {{9{product_qr_low[23]}}, product_qr_low};
  assign part_rq = {{1{product_rq_high[23]}}, product_rq_high, 8'd0} + {{9{product_rq_low[23]}}, product_rq_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= product_first;
    sum_last  <= product_last;
    sum_re    <= part_rr - part_qq;
    sum_im    <= part_qr + part_rq;
  end

  // Accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_first) begin
        acc_re <= {{3{sum_re[32]}}, sum_re};
        acc_im <= {{3{sum_im[32]}}, sum_im};
      end else begin
        acc_re <= acc_re + {{3{sum_re[32]}}, sum_re};
        acc_im <= acc_im + {{3{sum_im[32]}}, sum_im};
      end
    end
  end

endmodule
