// Baseband mixer

module slice_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [4:0]  word_elem,
  input  logic [13:0] word_sample,
  input  logic        word_frame_start,
  input  logic        word_mark,
  input  logic        word_first,
  input  logic        word_dump,
  input  logic        word_bank,
  input  logic        word_range_zero,
  input  logic        word_ping,
  input  logic [15:0] next_cos,
  input  logic [15:0] next_sin,
  output logic        mix_valid,
  output logic [4:0]  mix_elem,
  output logic        mix_mark,
  output logic        mix_first,
  output logic        mix_dump,
  output logic        mix_bank,
  output logic        mix_range_zero,
  output logic        mix_ping,
  output logic [14:0] mix_i,
  output logic [14:0] mix_q
);

  // Frame 0 of a ping arrives with its mark, too early for the NCO, so phase 0 is a constant
  localparam logic [15:0] StartCos = 16'sd32767;
  localparam logic [15:0] StartSin = -16'sd1;

  localparam int Tags = 11;

  logic [Tags-1:0] word_tags;
  logic [Tags-1:0] select_tags;
  logic [Tags-1:0] product_tags;

  logic               select_valid;
  logic [13:0]        select_sample;
  logic [15:0]        frame_cos;
  logic [15:0]        frame_sin;

  logic               product_valid;
  logic signed [21:0] product_i_high;
  logic signed [21:0] product_i_low;
  logic signed [21:0] product_q_high;
  logic signed [21:0] product_q_low;

  logic signed [30:0] round_i;
  logic signed [30:0] round_q;

  assign word_tags = {word_elem, word_mark, word_first, word_dump, word_bank, word_range_zero, word_ping};

  // Select the frame's cosine and sine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_sample <= word_sample;
    select_tags   <= word_tags;
    if (word_valid && word_frame_start) begin
      frame_cos <= word_mark ? StartCos : next_cos;
      frame_sin <= word_mark ? StartSin : next_sin;
    end
  end

  // Multiply in two parts, split at bit 8 of the cosine and sine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_i_high <= $signed(select_sample) * $signed(frame_cos[15:8]);
    product_i_low  <= $signed(select_sample) * $signed({1'b0, frame_cos[7:0]});
    product_q_high <= $signed(select_sample) * $signed(frame_sin[15:8]);
    product_q_low  <= $signed(select_sample) * $signed({1'b0, frame_sin[7:0]});
    product_tags   <= select_tags;
  end

  // Add the parts and round
  assign round_i = {{1{product_i_high[21]}}, product_i_high, 8'd0} + {{9{product_i_low[21]}}, product_i_low} + 31'sd16384;
  assign round_q = 31'sd16384 - {{1{product_q_high[21]}}, product_q_high, 8'd0} - {{9{product_q_low[21]}}, product_q_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    mix_i <= round_i[29:15];
    mix_q <= round_q[29:15];
    {mix_elem, mix_mark, mix_first, mix_dump, mix_bank, mix_range_zero, mix_ping} <= product_tags;
  end

endmodule
