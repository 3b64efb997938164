// Frame NCO

module slice_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic        mark,
  input  logic [31:0] freq,
  output logic [15:0] next_cos,
  output logic [15:0] next_sin
);

  localparam logic signed [17:0] XStart = 18'sd19898;
  localparam logic signed [17:0] Limit  = 18'sd32767;

  logic        step;
  logic        restart;
  logic        load;
  logic [31:0] phase;

  logic               busy;
  logic               finish;
  logic               limited;
  logic [3:0]         iteration;
  logic               negate;
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [31:0] z;

  logic [31:0]        angle;
  logic               fold;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [17:0] x_limited;
  logic signed [17:0] y_limited;
  logic [15:0]        cos_limited;
  logic [15:0]        sin_limited;

  // Step the phase to the next frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= 1'b0;
      restart <= 1'b0;
      load    <= 1'b0;
    end else begin
      step    <= frame_start;
      restart <= mark;
      load    <= step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
    end else if (step) begin
      if (restart) begin
        phase <= freq;
      end else begin
        phase <= phase + freq;
      end
    end
  end

  // Look up the arctangent of this step
  always_comb begin
    case (iteration)
      4'd0:    angle = 32'd536870912;
      4'd1:    angle = 32'd316933406;
      4'd2:    angle = 32'd167458907;
      4'd3:    angle = 32'd85004756;
      4'd4:    angle = 32'd42667331;
      4'd5:    angle = 32'd21354465;
      4'd6:    angle = 32'd10679838;
      4'd7:    angle = 32'd5340245;
      4'd8:    angle = 32'd2670163;
      4'd9:    angle = 32'd1335087;
      4'd10:   angle = 32'd667544;
      4'd11:   angle = 32'd333772;
      4'd12:   angle = 32'd166886;
      4'd13:   angle = 32'd83443;
      4'd14:   angle = 32'd41722;
      default: angle = 32'd20861;
    endcase
  end

  // Fold phases in the second and third quadrant by half a turn
  assign fold = phase[31] ^ phase[30];

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Rotate, one step a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      finish    <= 1'b0;
      limited   <= 1'b0;
      iteration <= 4'd0;
    end else begin
      finish  <= busy && (iteration == 4'd15);
      limited <= finish;
      if (load) begin
        busy      <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        busy      <= iteration != 4'd15;
        iteration <= iteration + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      negate <= fold;
      x      <= XStart;
      y      <= 18'sd0;
      z      <= $signed({phase[31] ^ fold, phase[30:0]});
    end else if (busy) begin
      if (!z[31]) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - $signed(angle);
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + $signed(angle);
      end
    end
  end

  // Limit and undo the fold
  assign x_limited = (x > Limit) ? Limit : ((x < -Limit) ? -Limit : x);
  assign y_limited = (y > Limit) ? Limit : ((y < -Limit) ? -Limit : y);

  always_ff @(posedge clk) begin
    if (finish) begin
      cos_limited <= x_limited[15:0];
      sin_limited <= y_limited[15:0];
    end
    if (limited) begin
      next_cos <= negate ? -cos_limited : cos_limited;
      next_sin <= negate ? -sin_limited : sin_limited;
    end
  end

endmodule
