// Video output and skid buffer

module video_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Beats from the reader
  input  logic        read_issue,
  output logic        read_allow,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic [15:0] beat_user,

  // AXI4-Stream port
  output logic [63:0] video_tdata,
  output logic        video_tvalid,
  output logic        video_tlast,
  output logic [15:0] video_tuser,
  input  logic        video_tready
);

  // Four beats are in flight between the read address and this stage, so five
  // entries keep the stream gap-free and hold every beat when tready falls.
  localparam int DEPTH = 5;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [15:0] user;
  } beat_t;

  beat_t       skid [DEPTH];
  logic [2:0]  read_ptr;
  logic [2:0]  write_ptr;
  logic [2:0]  skid_count;
  logic [2:0]  in_flight;
  logic        load_port;
  logic        from_skid;
  logic        push;
  logic        pop;
  beat_t       incoming;
  beat_t       port_next;
  logic        beat_clk;

  // Count beats in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(read_issue) - 3'(beat_valid);
    end
  end

  assign read_allow = (4'(skid_count) + 4'(in_flight)) < 4'(DEPTH);

  // Pass beats straight to the port while the skid buffer is empty
  assign incoming  = '{data: beat_data, last: beat_last, user: beat_user};
  assign load_port = !video_tvalid || video_tready;
  assign from_skid = skid_count != 3'd0;
  assign pop       = load_port && from_skid;
  assign push      = beat_valid && (from_skid || !load_port);
  assign port_next = from_skid ? skid[read_ptr] : incoming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr   <= '0;
      write_ptr  <= '0;
      skid_count <= '0;
    end else begin
      if (pop) begin
        read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      if (push) begin
        write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      skid_count <= skid_count + 3'(push) - 3'(pop);
    end
  end

  // Write each skid entry through its own gate
  for (genvar n = 0; n < DEPTH; n++) begin : g_skid
    logic  entry_clk;
    beat_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && (write_ptr == 3'(n))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign skid[n] = stored;
  end

  // Drive the port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_tvalid <= 1'b0;
    end else if (load_port) begin
      video_tvalid <= from_skid || beat_valid;
    end
  end

  // Load the beat registers only with a beat
  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    ((load_port && (from_skid || beat_valid)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      video_tlast <= 1'b0;
      video_tuser <= '0;
    end else begin
      video_tlast <= port_next.last;
      video_tuser <= port_next.user;
    end
  end

  always_ff @(posedge beat_clk) begin
    video_tdata <= port_next.data;
  end

  // Check that a beat meeting an empty skid buffer loads the port register next
  beat_to_port : assert property (@(posedge clk) disable iff (!rst_n)
    beat_valid && (skid_count == 3'd0) && load_port |=> video_tvalid && (video_tdata == $past(beat_data)));

endmodule
