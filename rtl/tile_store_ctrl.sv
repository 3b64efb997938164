// Tile store control

module tile_store_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Settings
  input  logic [11:0]      tile_first,
  input  logic [7:0]       tile_count,
  input  logic             count_clear,

  // Slice marks and the ping that they open or join
  input  logic [3:0]       in_mark,
  input  logic [7:0]       mark_ping,

  // Gained slice outputs
  input  logic [3:0]       in_valid,
  input  logic [3:0]       in_ping,
  input  logic [3:0][11:0] in_range,
  input  logic [3:0][4:0]  in_elem,
  input  logic [3:0][15:0] in_i,
  input  logic [3:0][15:0] in_q,

  // Bank writes, one per slice
  output logic [3:0]       write_valid,
  output logic [3:0][2:0]  write_bank,
  output logic [3:0][8:0]  write_addr,
  output logic [3:0]       write_half,
  output logic [3:0][31:0] write_data,

  // Sets towards the reader
  output logic             full_valid,
  output logic             full_set,
  input  logic [1:0]       set_release,
  output logic [1:0][6:0]  set_tile,
  output logic [1:0][7:0]  set_ping,

  // Counters and events
  output logic [15:0]      tile_skips,
  output logic [15:0]      tile_abandons,
  output logic             skip_event,
  output logic             abandon_event
);

  localparam logic [1:0] SET_FREE    = 2'd0;
  localparam logic [1:0] SET_FILLING = 2'd1;
  localparam logic [1:0] SET_FULL    = 2'd2;

  // Writes land in the banks within seven cycles of a delivery, so the reader
  // hears of a full set only after this many cycles.
  localparam int FULL_DELAY = 8;

  // Ping numbers by slice and ping bit
  logic [3:0][1:0][7:0] ping_number;

  // Stage A positions
  logic [3:0]       a_valid;
  logic [3:0]       a_in_tile;
  logic [3:0][7:0]  a_ping;
  logic [3:0][7:0]  a_index;
  logic [3:0][6:0]  a_tile;
  logic [3:0][4:0]  a_sample;
  logic [3:0][4:0]  a_elem;
  logic [3:0][31:0] a_data;

  // Slice state
  logic [3:0]       cur_valid;
  logic [3:0][7:0]  cur_ping;
  logic [3:0][6:0]  cur_tile;
  logic [3:0]       pos_valid;
  logic [3:0][7:0]  pos_ping;
  logic [3:0][7:0]  pos_index;
  logic [3:0]       front_valid;
  logic [3:0][7:0]  front_ping;
  logic [3:0][7:0]  front_index;

  // Set state
  logic [1:0][1:0]  set_state;
  logic [1:0][3:0]  delivered;
  logic [1:0][3:0]  passed;
  logic             next_set;
  logic             skip_valid;
  logic [7:0]       skip_ping;
  logic [6:0]       skip_tile;
  logic             skip_clk;
  logic             skips_clk;
  logic             abandons_clk;

  // Stage B decisions
  logic [3:0]       same_cur;
  logic [3:0][1:0]  match_set;
  logic [3:0]       match_skip;
  logic [3:0]       lost;
  logic [3:0]       need_alloc;
  logic [3:0]       take;
  logic [3:0]       alloc_go;
  logic             alloc_any;
  logic [1:0]       alloc_ping_sel;
  logic [1:0]       set_open;
  logic             alloc_set;
  logic             alloc_free;
  logic [7:0]       alloc_ping;
  logic [6:0]       alloc_tile;
  logic [3:0]       joins;
  logic [3:0]       join_set;
  logic [1:0]       full_ready;
  logic [1:0]       full_now;
  logic [1:0]       abandon_count;
  logic [1:0]       abandon_now;
  logic [FULL_DELAY-1:0] full_pipe_valid;
  logic [FULL_DELAY-1:0] full_pipe_set;

  // Ping whose kept positions, tiles and sets expire
  logic             expire;
  logic [7:0]       expire_ping;
  logic [3:0]       pos_expire;
  logic [3:0]       cur_expire;
  logic [1:0]       set_expire;
  logic             skip_expire;

  // Name the ping 64 before the one that each mark opens or joins
  // Ping numbers are compared modulo 256, so no ping number that is compared may be kept for 128 pings or more. The
  // marks name every ping number in turn, and a slice's outputs carry its latest ping number or the one before, so
  // what is kept of the ping 64 back is dropped: a slice's position and current tile, the skipped tile, and a filling
  // set, which is abandoned.
  assign expire      = |in_mark;
  assign expire_ping = mark_ping - 8'd64;

  // Record the ping that each mark of a slice opened or joined, under the slice's new ping bit
  // A mark reaches this record two cycles after it leaves the slice, while the slice's first output of that ping
  // leaves at least two frames after the mark, once range sample 0 has been dumped.
  for (genvar s = 0; s < 4; s++) begin : g_ping_number
    logic            parity;
    logic            number_clk;
    logic [1:0][7:0] number;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        parity <= 1'b0;
      end else if (in_mark[s]) begin
        parity <= !parity;
      end
    end

    clock_gate u_number_gate (
      .clk       (clk),
      .enable    ((in_mark[s]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (number_clk)
    );

    always_ff @(posedge number_clk or negedge rst_n) begin
      if (!rst_n) begin
        number <= '0;
      end else begin
        number[!parity] <= mark_ping;
      end
    end

    assign ping_number[s] = number;
  end

  // Locate each output within the tiles
  for (genvar s = 0; s < 4; s++) begin : g_stage_a
    logic signed [12:0] offset;
    logic               early;
    logic               position_clk;
    logic               in_tile;
    logic [7:0]         ping;
    logic [7:0]         index;
    logic [6:0]         tile;
    logic [4:0]         sample;
    logic [4:0]         elem;
    logic [31:0]        data;

    assign offset = $signed({1'b0, in_range[s]}) - $signed({1'b0, tile_first});
    assign early = offset[12];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_valid[s] <= 1'b0;
      end else if (in_valid[s]) begin
        a_valid[s] <= 1'b1;
      end else if (take[s]) begin
        a_valid[s] <= 1'b0;
      end
    end

    clock_gate u_position_gate (
      .clk       (clk),
      .enable    ((in_valid[s]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk) begin
      in_tile <= !early && ({1'b0, offset[11:5]} < tile_count);
      ping    <= ping_number[s][in_ping[s]];
      index   <= early ? 8'd0 : {1'b0, offset[11:5]} + 8'd1;
      tile    <= offset[11:5];
      sample  <= offset[4:0];
      elem    <= in_elem[s];
      data    <= {in_q[s], in_i[s]};
    end

    assign a_in_tile[s] = in_tile;
    assign a_ping[s]    = ping;
    assign a_index[s]   = index;
    assign a_tile[s]    = tile;
    assign a_sample[s]  = sample;
    assign a_elem[s]    = elem;
    assign a_data[s]    = data;
  end

  // Take each slice's position from the output in stage A while there is one
  // Outputs come in order, so a waiting output already shows how far its slice has got.
  for (genvar s = 0; s < 4; s++) begin : g_front
    assign front_valid[s] = a_valid[s] || pos_valid[s];
    assign front_ping[s]  = a_valid[s] ? a_ping[s] : pos_ping[s];
    assign front_index[s] = a_valid[s] ? a_index[s] : pos_index[s];
  end

  // Compare each output with the slice's tile, the sets and the skipped tile
  for (genvar s = 0; s < 4; s++) begin : g_match
    assign same_cur[s] = cur_valid[s] && (cur_ping[s] == a_ping[s]) && (cur_tile[s] == a_tile[s]);
    for (genvar x = 0; x < 2; x++) begin : g_set
      assign match_set[s][x] = (set_state[x] == SET_FILLING) && (set_ping[x] == a_ping[s])
                               && (set_tile[x] == a_tile[s]);
    end
    assign match_skip[s] = skip_valid && (skip_ping == a_ping[s]) && (skip_tile == a_tile[s]);
    assign need_alloc[s] = a_valid[s] && a_in_tile[s] && !same_cur[s] && !(|match_set[s])
                           && !match_skip[s] && !lost[s];
  end

  // Find outputs whose tile another slice has passed
  // Such a tile can no longer complete, so its outputs are dropped without asking for a set.
  for (genvar s = 0; s < 4; s++) begin : g_lost
    logic [3:0] ahead;

    for (genvar q = 0; q < 4; q++) begin : g_other
      if (q == s) begin : g_self
        assign ahead[q] = 1'b0;
      end else begin : g_compare
        logic [7:0] ping_ahead;

        assign ping_ahead = front_ping[q] - a_ping[s];
        assign ahead[q]   = front_valid[q]
                            && ((ping_ahead != 8'd0) ? !ping_ahead[7] : (front_index[q] > a_index[s]));
      end
    end

    assign lost[s] = |ahead;
  end

  // Let one slice a cycle start a tile, the lowest first
  assign alloc_go[0] = need_alloc[0];
  assign alloc_go[1] = need_alloc[1] && !need_alloc[0];
  assign alloc_go[2] = need_alloc[2] && !(|need_alloc[1:0]);
  assign alloc_go[3] = need_alloc[3] && !(|need_alloc[2:0]);
  assign alloc_any   = |need_alloc;
  assign take        = a_valid & ~(need_alloc & ~alloc_go);

  // Start the tile in the next set in turn, else in the other one
  // A set abandoned in this cycle is free for it.
  for (genvar x = 0; x < 2; x++) begin : g_open
    assign set_open[x] = (set_state[x] == SET_FREE) || abandon_now[x];
  end

  assign alloc_set  = set_open[next_set] ? next_set : !next_set;
  assign alloc_free = |set_open;

  always_comb begin
    alloc_ping_sel = 2'd0;
    alloc_ping     = a_ping[0];
    alloc_tile     = a_tile[0];
    if (alloc_go[1]) begin
      alloc_ping_sel = 2'd1;
    end else if (alloc_go[2]) begin
      alloc_ping_sel = 2'd2;
    end else if (alloc_go[3]) begin
      alloc_ping_sel = 2'd3;
    end
    alloc_ping = a_ping[alloc_ping_sel];
    alloc_tile = a_tile[alloc_ping_sel];
  end

  // Pick the set each taken output is written to
  for (genvar s = 0; s < 4; s++) begin : g_join
    assign joins[s]    = take[s] && a_in_tile[s]
                         && ((|(match_set[s] & ~abandon_now)) || (alloc_go[s] && alloc_free));
    assign join_set[s] = alloc_go[s] ? alloc_set : match_set[s][1];
  end

  // Track each slice's tile and position
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic       pos_clk;
    logic       cur_clk;
    logic       pos_seen;
    logic [7:0] pos_ping_word;
    logic [7:0] pos_index_word;
    logic       cur_seen;
    logic [7:0] cur_ping_word;
    logic [6:0] cur_tile_word;

    assign pos_expire[s] = expire && pos_seen && (pos_ping_word == expire_ping);

    clock_gate u_pos_gate (
      .clk       (clk),
      .enable    ((take[s] || pos_expire[s]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (pos_clk)
    );

    always_ff @(posedge pos_clk or negedge rst_n) begin
      if (!rst_n) begin
        pos_seen       <= 1'b0;
        pos_ping_word  <= '0;
        pos_index_word <= '0;
      end else if (take[s]) begin
        pos_seen       <= 1'b1;
        pos_ping_word  <= a_ping[s];
        pos_index_word <= a_index[s];
      end else begin
        pos_seen       <= 1'b0;
      end
    end

    assign pos_valid[s] = pos_seen;
    assign pos_ping[s]  = pos_ping_word;
    assign pos_index[s] = pos_index_word;

    assign cur_expire[s] = expire && cur_seen && (cur_ping_word == expire_ping);

    clock_gate u_cur_gate (
      .clk       (clk),
      .enable    ((take[s] && a_in_tile[s] && !same_cur[s]) || cur_expire[s] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (cur_clk)
    );

    always_ff @(posedge cur_clk or negedge rst_n) begin
      if (!rst_n) begin
        cur_seen      <= 1'b0;
        cur_ping_word <= '0;
        cur_tile_word <= '0;
      end else if (take[s] && a_in_tile[s] && !same_cur[s]) begin
        cur_seen      <= 1'b1;
        cur_ping_word <= a_ping[s];
        cur_tile_word <= a_tile[s];
      end else begin
        cur_seen      <= 1'b0;
      end
    end

    assign cur_valid[s] = cur_seen;
    assign cur_ping[s]  = cur_ping_word;
    assign cur_tile[s]  = cur_tile_word;
  end

  // Issue the bank writes
  for (genvar s = 0; s < 4; s++) begin : g_write
    logic [1:0] bank_in_set;

    assign bank_in_set = a_elem[s][1:0] + 2'(s);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid[s] <= 1'b0;
      end else begin
        write_valid[s] <= joins[s];
      end
    end

    always_ff @(posedge clk) begin
      write_bank[s] <= {join_set[s], bank_in_set};
      write_addr[s] <= {2'(s), a_elem[s][4:2], a_sample[s][4:1]};
      write_half[s] <= a_sample[s][0];
      write_data[s] <= a_data[s];
    end
  end

  // Decide whether each filling set is complete or lost
  // A tile is lost as soon as one slice has passed it without delivering its last output.
  // A slice that is still in an earlier ping while another has passed the tile's ping has missed a mark, so it goes on
  // with the earlier ping and never delivers the tile either.
  for (genvar x = 0; x < 2; x++) begin : g_set_check
    logic [3:0] later_ping;
    logic [3:0] earlier_ping;

    for (genvar s = 0; s < 4; s++) begin : g_passed
      logic [7:0] ping_ahead;

      assign ping_ahead = front_ping[s] - set_ping[x];
      assign passed[x][s] = front_valid[s]
                            && ((ping_ahead != 8'd0) ? !ping_ahead[7]
                                                     : (front_index[s] > ({1'b0, set_tile[x]} + 8'd1)));
      assign later_ping[s]   = front_valid[s] && (ping_ahead != 8'd0) && !ping_ahead[7];
      assign earlier_ping[s] = front_valid[s] && ping_ahead[7];
    end
    assign set_expire[x]  = expire && (set_ping[x] == expire_ping);
    assign full_ready[x]  = (set_state[x] == SET_FILLING) && (&delivered[x]);
    assign abandon_now[x] = (set_state[x] == SET_FILLING) && !(&delivered[x])
                            && ((|(passed[x] & ~delivered[x])) || ((|later_ping) && (|earlier_ping)) || set_expire[x]);
  end

  // Send one full set a cycle, set A first
  assign full_now[0] = full_ready[0];
  assign full_now[1] = full_ready[1] && !full_ready[0];

  // Update the sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state  <= '0;
      delivered  <= '0;
      next_set   <= 1'b0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (full_now[x]) begin
          set_state[x] <= SET_FULL;
        end else if (abandon_now[x]) begin
          set_state[x] <= SET_FREE;
        end else if ((set_state[x] == SET_FULL) && set_release[x]) begin
          set_state[x] <= SET_FREE;
        end
        for (int s = 0; s < 4; s++) begin
          if (joins[s] && (join_set[s] == 1'(x)) && (&a_sample[s]) && (&a_elem[s])) begin
            delivered[x][s] <= 1'b1;
          end
        end
      end

      if (alloc_any && alloc_free) begin
        set_state[alloc_set] <= SET_FILLING;
        delivered[alloc_set] <= '0;
        next_set             <= !alloc_set;
      end
    end
  end

  // Load each set's ping and tile when it is allocated
  for (genvar x = 0; x < 2; x++) begin : g_set_name
    logic       name_clk;
    logic [7:0] ping;
    logic [6:0] tile;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((alloc_any && alloc_free && (alloc_set == 1'(x))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (name_clk)
    );

    always_ff @(posedge name_clk or negedge rst_n) begin
      if (!rst_n) begin
        ping <= '0;
        tile <= '0;
      end else begin
        ping <= alloc_ping;
        tile <= alloc_tile;
      end
    end

    assign set_ping[x] = ping;
    assign set_tile[x] = tile;
  end

  // Note the tile that found no free set
  assign skip_expire = expire && skip_valid && (skip_ping == expire_ping);

  clock_gate u_skip_gate (
    .clk       (clk),
    .enable    ((alloc_any && !alloc_free) || skip_expire || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (skip_clk)
  );

  always_ff @(posedge skip_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_valid <= 1'b0;
      skip_ping  <= '0;
      skip_tile  <= '0;
    end else if (alloc_any && !alloc_free) begin
      skip_valid <= 1'b1;
      skip_ping  <= alloc_ping;
      skip_tile  <= alloc_tile;
    end else begin
      skip_valid <= 1'b0;
    end
  end

  // Tell the reader once the last writes are in the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_pipe_valid <= '0;
      full_pipe_set   <= '0;
    end else begin
      full_pipe_valid <= {full_pipe_valid[FULL_DELAY-2:0], |full_now};
      full_pipe_set   <= {full_pipe_set[FULL_DELAY-2:0], full_now[1]};
    end
  end

  assign full_valid = full_pipe_valid[FULL_DELAY-1];
  assign full_set   = full_pipe_set[FULL_DELAY-1];

  // Count skipped and abandoned tiles
  assign abandon_count = {1'b0, abandon_now[0]} + {1'b0, abandon_now[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_event    <= 1'b0;
      abandon_event <= 1'b0;
    end else begin
      skip_event    <= alloc_any && !alloc_free;
      abandon_event <= |abandon_now;
    end
  end

  clock_gate u_skips_gate (
    .clk       (clk),
    .enable    ((count_clear || (alloc_any && !alloc_free && !(&tile_skips))) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (skips_clk)
  );

  always_ff @(posedge skips_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_skips <= '0;
    end else if (count_clear) begin
      tile_skips <= '0;
    end else begin
      tile_skips <= tile_skips + 16'd1;
    end
  end

  clock_gate u_abandons_gate (
    .clk       (clk),
    .enable    ((count_clear || (|abandon_now)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (abandons_clk)
  );

  always_ff @(posedge abandons_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_abandons <= '0;
    end else if (count_clear) begin
      tile_abandons <= '0;
    end else if (17'(tile_abandons) + 17'(abandon_count) > 17'hffff) begin
      tile_abandons <= 16'hffff;
    end else begin
      tile_abandons <= tile_abandons + 16'(abandon_count);
    end
  end

endmodule
