// Gain multiplier pair

module gain_mult (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [19:0] in_entry,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_ping,
  input  logic [11:0] in_range,
  input  logic [4:0]  in_elem,

  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_ping,
  output logic [11:0] out_range,
  output logic [4:0]  out_elem
);

  logic               busy;
  logic [1:0]         step;
  logic               product_valid;
  logic               scaled_valid;
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic [15:0]        mantissa_rest;
  logic [3:0]         shift;
  logic signed [20:0] acc_i;
  logic signed [20:0] acc_q;
  logic [11:0]        low_i;
  logic [11:0]        low_q;
  logic [18:0]        scaled_i;
  logic [18:0]        scaled_q;
  logic               operand_clk;
  logic               working_clk;
  logic               low_clk;

  // Multiply by one mantissa nibble
  function automatic logic signed [20:0] nibble_product(input logic signed [15:0] operand,
                                                         input logic [3:0] nibble);
    logic signed [20:0] wide;

    wide           = {{5{operand[15]}}, operand};
    nibble_product = wide * $signed({1'b0, nibble});
  endfunction

  // Step through the mantissa a nibble a cycle, lowest first. Outputs of one
  // slice are 15 cycles apart, so one product at a time is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      step          <= '0;
      product_valid <= 1'b0;
    end else begin
      product_valid <= busy && (step == 2'd3);
      if (in_valid) begin
        busy <= 1'b1;
        step <= 2'd0;
      end else if (busy) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // Take the operands
  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    ((in_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_i <= in_i;
    operand_q <= in_q;
    shift     <= in_entry[19:16];
    out_ping  <= in_ping;
    out_range <= in_range;
    out_elem  <= in_elem;
  end

  // Gate the working registers while idle
  clock_gate u_working_gate (
    .clk       (clk),
    .enable    ((in_valid || busy) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  always_ff @(posedge working_clk) begin
    if (in_valid) begin
      mantissa_rest <= in_entry[15:0];
    end else begin
      mantissa_rest <= mantissa_rest >> 4;
    end
  end

  // Accumulate, keeping the finished low nibbles apart
  always_ff @(posedge working_clk) begin
    if (in_valid) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= (acc_i >>> 4) + nibble_product(operand_i, mantissa_rest[3:0]);
      acc_q <= (acc_q >>> 4) + nibble_product(operand_q, mantissa_rest[3:0]);
    end
  end

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    ((busy && !in_valid) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_i <= {acc_i[3:0], low_i[11:4]};
    low_q <= {acc_q[3:0], low_q[11:4]};
  end

  // Apply the exponent and keep what the rounding and saturation need
  function automatic logic [18:0] scale(input logic signed [32:0] product,
                                        input logic [3:0] exponent);
    logic signed [47:0] wide;
    logic               fits;

    wide  = {{15{product[32]}}, product};
    wide  = wide <<< exponent;
    fits  = (wide[47:30] == '0) || (wide[47:30] == '1);
    scale = {wide[47], fits, wide[30:14]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
      out_valid    <= scaled_valid;
    end
  end

  // The accumulators hold the product until the next operands arrive, at
  // least 12 cycles later, so the last two stages run without enables.
  always_ff @(posedge clk) begin
    scaled_i <= scale({acc_i, low_i}, shift);
    scaled_q <= scale({acc_q, low_q}, shift);
  end

  // Round half up and saturate to 16 bits
  function automatic logic [15:0] saturate(input logic [18:0] scaled);
    logic        negative;
    logic        fits;
    logic [15:0] kept;
    logic        half;

    {negative, fits, kept, half} = scaled;
    if (!fits) begin
      saturate = negative ? 16'h8000 : 16'h7fff;
    end else if (half && (kept == 16'h7fff)) begin
      saturate = 16'h7fff;
    end else begin
      saturate = kept + 16'(half);
    end
  endfunction

  always_ff @(posedge clk) begin
    out_i <= saturate(scaled_i);
    out_q <= saturate(scaled_q);
  end

endmodule
