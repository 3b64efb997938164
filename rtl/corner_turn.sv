// Corner-turn reader

module corner_turn (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Full sets from the writer
  input  logic             full_valid,
  input  logic             full_set,
  input  logic [1:0][6:0]  set_tile,
  input  logic [1:0][7:0]  set_ping,
  output logic [1:0]       set_release,

  // Bank reads
  input  logic             read_allow,
  output logic             read_issue,
  output logic [7:0]       read_valid,
  output logic [8:0]       read_addr,
  input  logic [7:0][63:0] read_data,

  // Beats towards the video output
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last,
  output logic [15:0]      beat_user
);

  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        active;
  logic        current_set;
  logic [6:0]  tile_number;
  logic [7:0]  ping_number;
  logic [6:0]  beam;
  logic [3:0]  beat;
  logic [1:0]  bank_in_set;
  logic        last_read;
  logic        start;
  logic        set_clk;
  logic        walk_clk;

  logic [2:0]  tag_valid;
  logic [2:0]  tag_bank [3];
  logic [2:0]  tag_last;
  logic [15:0] tag_user [3];

  // Queue full sets in completion order
  assign start = !active && (queue_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (full_valid && start) begin
        queue_head <= (queue_count == 2'd2) ? queue_tail : full_set;
        queue_tail <= full_set;
      end else if (start) begin
        queue_head  <= queue_tail;
        queue_count <= queue_count - 2'd1;
      end else if (full_valid) begin
        if (queue_count == 2'd0) begin
          queue_head <= full_set;
        end else begin
          queue_tail <= full_set;
        end
        queue_count <= queue_count + 2'd1;
      end
    end
  end

  // Walk beams and beats of the current set
  assign read_issue  = active && read_allow;
  assign last_read   = (&beam) && (&beat);
  assign bank_in_set = beam[1:0] + beam[6:5];
  assign read_addr   = {beam[6:2], beat};

  for (genvar b = 0; b < 8; b++) begin : g_read
    assign read_valid[b] = read_issue && ({current_set, bank_in_set} == 3'(b));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      current_set <= 1'b0;
      set_release <= '0;
    end else begin
      set_release <= '0;
      if (start) begin
        active      <= 1'b1;
        current_set <= queue_head;
      end else if (read_issue) begin
        if (last_read) begin
          active                   <= 1'b0;
          set_release[current_set] <= 1'b1;
        end
      end
    end
  end

  // Load the set's tile and ping at its start
  clock_gate u_set_gate (
    .clk       (clk),
    .enable    ((start) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_number <= '0;
      ping_number <= '0;
    end else begin
      tile_number <= set_tile[queue_head];
      ping_number <= set_ping[queue_head];
    end
  end

  // Step the beam and beat counters
  clock_gate u_walk_gate (
    .clk       (clk),
    .enable    ((start || read_issue) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam <= '0;
      beat <= '0;
    end else if (start) begin
      beam <= '0;
      beat <= '0;
    end else begin
      {beam, beat} <= {beam, beat} + 11'd1;
    end
  end

  // Follow each read to the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_bank[0] <= {current_set, bank_in_set};
    tag_last[0] <= &beat;
    tag_user[0] <= {ping_number, tile_number, (beam == 7'd0) && (beat == 4'd0)};
    for (int k = 1; k < 3; k++) begin
      tag_bank[k] <= tag_bank[k-1];
      tag_last[k] <= tag_last[k-1];
      tag_user[k] <= tag_user[k-1];
    end
  end

  // Select the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tag_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= read_data[tag_bank[2]];
    beat_last <= tag_last[2];
    beat_user <= tag_user[2];
  end

  // Check the read pipeline depth. The bench cannot see the bank address, so
  // this and the checks in tile_bank and video_out bound the read path to four
  // cycles from the bank address register to the video_tdata register.
  read_depth : assert property (@(posedge clk) disable iff (!rst_n)
    $past(read_issue, 4) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4) |-> beat_valid);

endmodule
