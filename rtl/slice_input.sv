// Element input and frame check

module slice_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        elem_valid,
  input  logic [15:0] elem_data,
  output logic        word_valid,
  output logic [4:0]  word_elem,
  output logic [13:0] word_sample,
  output logic        word_frame_start,
  output logic        word_mark,
  output logic        word_first,
  output logic        word_dump,
  output logic        word_bank,
  output logic        word_range_zero,
  output logic        word_ping,
  output logic        frame_error
);

  logic        in_valid;
  logic [15:0] in_data;

  logic        in_ping;
  logic [5:0]  count;
  logic [13:0] frame;
  logic        beyond;
  logic        ping;
  logic        bank;

  logic        is_head;
  logic        is_mark;
  logic        accept;
  logic        error;
  logic        frame_start;
  logic [5:0]  count_next;
  logic [13:0] frame_next;
  logic        beyond_next;
  logic        ping_next;
  logic        bank_next;
  logic [4:0]  elem;

  // Register the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= elem_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= elem_data;
  end

  // Count words and frames
  assign is_head = in_data[15];
  assign is_mark = in_data[15] & in_data[14];

  always_comb begin
    accept      = 1'b0;
    error       = 1'b0;
    frame_start = 1'b0;
    count_next  = count;
    frame_next  = frame;
    beyond_next = beyond;
    ping_next   = ping;
    bank_next   = bank;
    elem        = count[4:0];
    if (in_valid) begin
      if (is_mark) begin
        accept      = 1'b1;
        error       = in_ping && (count < 6'd32);
        frame_start = 1'b1;
        count_next  = 6'd1;
        frame_next  = 14'd0;
        beyond_next = 1'b0;
        ping_next   = ~ping;
        elem        = 5'd0;
      end else if (!in_ping) begin
        accept = 1'b0;
      end else if (is_head) begin
        accept      = 1'b1;
        error       = count < 6'd32;
        frame_start = 1'b1;
        count_next  = 6'd1;
        frame_next  = frame + 14'd1;
        beyond_next = beyond | (&frame);
        elem        = 5'd0;
        // Give each dumped range sample the other bank, across pings
        if ((frame_next[1:0] == 2'd3) && !beyond_next) begin
          bank_next = ~bank;
        end
      end else if (count < 6'd32) begin
        accept     = 1'b1;
        count_next = count + 6'd1;
      end else if (count == 6'd32) begin
        error      = 1'b1;
        count_next = 6'd33;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ping     <= 1'b0;
      count       <= 6'd0;
      frame       <= 14'd0;
      beyond      <= 1'b0;
      ping        <= 1'b0;
      bank        <= 1'b1;
      word_valid  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (in_valid && is_mark) begin
        in_ping <= 1'b1;
      end
      count       <= count_next;
      frame       <= frame_next;
      beyond      <= beyond_next;
      ping        <= ping_next;
      bank        <= bank_next;
      word_valid  <= accept;
      frame_error <= error;
    end
  end

  // Tag each accepted word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_frame_start <= 1'b0;
      word_mark        <= 1'b0;
    end else begin
      word_frame_start <= accept & frame_start;
      word_mark        <= accept & is_mark;
    end
  end

  always_ff @(posedge clk) begin
    word_elem       <= elem;
    word_sample     <= in_data[13:0];
    word_first      <= frame_next[1:0] == 2'd0;
    word_dump       <= (frame_next[1:0] == 2'd3) & ~beyond_next;
    word_bank       <= bank_next;
    word_range_zero <= frame_next[13:2] == 12'd0;
    word_ping       <= ping_next;
  end

endmodule
