// Channel slice

module channel_slice #(
  parameter int MAC_LANES = 2
) (
  input  logic        sonar_clk,
  input  logic        sonar_rst_n,
  input  logic        elem_valid,
  input  logic [15:0] elem_data,
  input  logic        cfg_valid,
  input  logic [6:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        cfg_commit,
  output logic        out_valid,
  output logic        out_ping,
  output logic [11:0] out_range,
  output logic [4:0]  out_elem,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        status_mark,
  output logic        status_applied,
  output logic        status_frame_error,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int Taps = 14 * MAC_LANES;

  logic rst_stage;
  logic rst_n;

  // Element input
  logic        word_valid;
  logic [4:0]  word_elem;
  logic [13:0] word_sample;
  logic        word_frame_start;
  logic        word_mark;
  logic        word_first;
  logic        word_dump;
  logic        word_bank;
  logic        word_range_zero;
  logic        word_ping;
  logic        frame_error;

  logic [15:0] next_cos;
  logic [15:0] next_sin;

  logic        mix_valid;
  logic [4:0]  mix_elem;
  logic        mix_mark;
  logic        mix_first;
  logic        mix_dump;
  logic        mix_bank;
  logic        mix_range_zero;
  logic        mix_ping;
  logic [14:0] mix_i;
  logic [14:0] mix_q;

  // Dump store
  logic        dump_valid;
  logic        dump_bank;
  logic [4:0]  dump_elem;
  logic [31:0] dump_data;
  logic        dump_ping;
  logic        dump_run;
  logic        dump_first;
  logic        dump_apply;
  logic        overrun;

  logic        next_bank;
  logic [4:0]  next_elem;
  logic        next_valid;
  logic        next_ping;
  logic        next_run;
  logic        next_first;
  logic        next_apply;
  logic [31:0] next_data;
  logic        fir_ping;
  logic        head_valid;
  logic        head_bank;
  logic        head_ping;
  logic        head_run;
  logic        head_first;
  logic        head_apply;
  logic [31:0] head_data;
  logic        take;
  logic        take_bank;
  logic [4:0]  take_elem;
  logic        flush;
  logic        flush_keep;

  // Configuration
  logic [31:0]        nco_freq;
  logic               run_applied;
  logic               apply_wait;
  logic               apply;
  logic [Taps*32-1:0] working_coefs;
  logic [4:0]         working_shift;

  // History memories
  logic        mem_enable;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic [63:0] mem0_wdata;
  logic [63:0] mem1_wdata;
  logic [63:0] mem0_rdata;
  logic [63:0] mem1_rdata;

  // Lanes
  logic        tap_valid;
  logic [3:0]  tap_phase;
  logic [2:0]  tap_zero;
  logic [31:0] tap_newest;
  logic [63:0] tap_mem0;
  logic [63:0] tap_mem1;
  logic        meta_ping;
  logic [11:0] meta_range;
  logic [4:0]  meta_elem;
  logic [4:0]  meta_shift;

  logic [2:0]  lane_done;
  logic [35:0] lane_re [3];
  logic [35:0] lane_im [3];

  // Pass the reset through one stage, bypassed in scan mode
  always_ff @(posedge sonar_clk or negedge sonar_rst_n) begin
    if (!sonar_rst_n) begin
      rst_stage <= 1'b0;
    end else begin
      rst_stage <= 1'b1;
    end
  end

  assign rst_n = scan_mode ? sonar_rst_n : rst_stage;

  // Leave the chains to the layout, which stitches them
  assign scan_out = 4'd0;

  slice_input u_input (
    .clk              (sonar_clk),
    .rst_n            (rst_n),
    .elem_valid       (elem_valid),
    .elem_data        (elem_data),
    .word_valid       (word_valid),
    .word_elem        (word_elem),
    .word_sample      (word_sample),
    .word_frame_start (word_frame_start),
    .word_mark        (word_mark),
    .word_first       (word_first),
    .word_dump        (word_dump),
    .word_bank        (word_bank),
    .word_range_zero  (word_range_zero),
    .word_ping        (word_ping),
    .frame_error      (frame_error)
  );

  slice_nco u_nco (
    .clk         (sonar_clk),
    .rst_n       (rst_n),
    .frame_start (word_frame_start),
    .mark        (word_mark),
    .freq        (nco_freq),
    .next_cos    (next_cos),
    .next_sin    (next_sin)
  );

  slice_mixer u_mixer (
    .clk              (sonar_clk),
    .rst_n            (rst_n),
    .word_valid       (word_valid),
    .word_elem        (word_elem),
    .word_sample      (word_sample),
    .word_frame_start (word_frame_start),
    .word_mark        (word_mark),
    .word_first       (word_first),
    .word_dump        (word_dump),
    .word_bank        (word_bank),
    .word_range_zero  (word_range_zero),
    .word_ping        (word_ping),
    .next_cos         (next_cos),
    .next_sin         (next_sin),
    .mix_valid        (mix_valid),
    .mix_elem         (mix_elem),
    .mix_mark         (mix_mark),
    .mix_first        (mix_first),
    .mix_dump         (mix_dump),
    .mix_bank         (mix_bank),
    .mix_range_zero   (mix_range_zero),
    .mix_ping         (mix_ping),
    .mix_i            (mix_i),
    .mix_q            (mix_q)
  );

  slice_integrator u_integrator (
    .clk            (sonar_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .mix_valid      (mix_valid),
    .mix_elem       (mix_elem),
    .mix_mark       (mix_mark),
    .mix_first      (mix_first),
    .mix_dump       (mix_dump),
    .mix_bank       (mix_bank),
    .mix_range_zero (mix_range_zero),
    .mix_ping       (mix_ping),
    .mix_i          (mix_i),
    .mix_q          (mix_q),
    .run_applied    (run_applied),
    .apply_wait     (apply_wait),
    .dump_valid     (dump_valid),
    .dump_bank      (dump_bank),
    .dump_elem      (dump_elem),
    .dump_data      (dump_data),
    .dump_ping      (dump_ping),
    .dump_run       (dump_run),
    .dump_first     (dump_first),
    .dump_apply     (dump_apply)
  );

  slice_dump_store u_dump_store (
    .clk         (sonar_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (dump_valid),
    .write_bank  (dump_bank),
    .write_elem  (dump_elem),
    .write_data  (dump_data),
    .write_ping  (dump_ping),
    .write_run   (dump_run),
    .write_first (dump_first),
    .write_apply (dump_apply),
    .next_bank   (next_bank),
    .next_elem   (next_elem),
    .next_valid  (next_valid),
    .next_ping   (next_ping),
    .next_run    (next_run),
    .next_first  (next_first),
    .next_apply  (next_apply),
    .next_data   (next_data),
    .fir_ping    (fir_ping),
    .head_valid  (head_valid),
    .head_bank   (head_bank),
    .head_ping   (head_ping),
    .head_run    (head_run),
    .head_first  (head_first),
    .head_apply  (head_apply),
    .head_data   (head_data),
    .take        (take),
    .take_bank   (take_bank),
    .take_elem   (take_elem),
    .flush       (flush),
    .flush_keep  (flush_keep),
    .overrun     (overrun)
  );

  slice_fir_ctrl #(
    .LANES (MAC_LANES)
  ) u_fir_ctrl (
    .clk           (sonar_clk),
    .rst_n         (rst_n),
    .next_bank     (next_bank),
    .next_elem     (next_elem),
    .next_valid    (next_valid),
    .next_ping     (next_ping),
    .next_run      (next_run),
    .next_first    (next_first),
    .next_apply    (next_apply),
    .next_data     (next_data),
    .ping          (fir_ping),
    .head_valid    (head_valid),
    .head_bank     (head_bank),
    .head_ping     (head_ping),
    .head_run      (head_run),
    .head_first    (head_first),
    .head_apply    (head_apply),
    .head_data     (head_data),
    .take          (take),
    .take_bank     (take_bank),
    .take_elem     (take_elem),
    .flush         (flush),
    .flush_keep    (flush_keep),
    .apply         (apply),
    .working_shift (working_shift),
    .mem_enable    (mem_enable),
    .mem_write     (mem_write),
    .mem_addr      (mem_addr),
    .mem0_wdata    (mem0_wdata),
    .mem1_wdata    (mem1_wdata),
    .mem0_rdata    (mem0_rdata),
    .mem1_rdata    (mem1_rdata),
    .tap_valid     (tap_valid),
    .tap_phase     (tap_phase),
    .tap_zero      (tap_zero),
    .tap_newest    (tap_newest),
    .tap_mem0      (tap_mem0),
    .tap_mem1      (tap_mem1),
    .meta_ping     (meta_ping),
    .meta_range    (meta_range),
    .meta_elem     (meta_elem),
    .meta_shift    (meta_shift)
  );

  // Lane l uses history SRAM l mod 2, half l div 2
  sram_512x64 u_history0 (
    .clk    (sonar_clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem0_wdata),
    .wmask  ((MAC_LANES > 2) ? 64'hffffffff_ffffffff : 64'h00000000_ffffffff),
    .rdata  (mem0_rdata)
  );

  sram_512x64 u_history1 (
    .clk    (sonar_clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem1_wdata),
    .wmask  (64'h00000000_ffffffff),
    .rdata  (mem1_rdata)
  );

  // MAC lanes
  slice_mac_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk        (sonar_clk),
    .rst_n      (rst_n),
    .tap_valid  (tap_valid),
    .tap_phase  (tap_phase),
    .tap_zero   (tap_zero[0]),
    .tap_newest (tap_newest),
    .tap_sample (tap_mem0[31:0]),
    .coefs      (working_coefs[447:0]),
    .done       (lane_done[0]),
    .acc_re     (lane_re[0]),
    .acc_im     (lane_im[0])
  );

  if (MAC_LANES > 1) begin : g_lane1
    slice_mac_lane #(
      .LANE (1)
    ) u_lane1 (
      .clk        (sonar_clk),
      .rst_n      (rst_n),
      .tap_valid  (tap_valid),
      .tap_phase  (tap_phase),
      .tap_zero   (tap_zero[1]),
      .tap_newest (tap_newest),
      .tap_sample (tap_mem1[31:0]),
      .coefs      (working_coefs[895:448]),
      .done       (lane_done[1]),
      .acc_re     (lane_re[1]),
      .acc_im     (lane_im[1])
    );
  end else begin : g_no_lane1
    assign lane_done[1] = 1'b0;
    assign lane_re[1] = 36'd0;
    assign lane_im[1] = 36'd0;
  end

  if (MAC_LANES > 2) begin : g_lane2
    slice_mac_lane #(
      .LANE (2)
    ) u_lane2 (
      .clk        (sonar_clk),
      .rst_n      (rst_n),
      .tap_valid  (tap_valid),
      .tap_phase  (tap_phase),
      .tap_zero   (tap_zero[2]),
      .tap_newest (tap_newest),
      .tap_sample (tap_mem0[63:32]),
      .coefs      (working_coefs[1343:896]),
      .done       (lane_done[2]),
      .acc_re     (lane_re[2]),
      .acc_im     (lane_im[2])
    );
  end else begin : g_no_lane2
    assign lane_done[2] = 1'b0;
    assign lane_re[2] = 36'd0;
    assign lane_im[2] = 36'd0;
  end

  slice_output u_output (
    .clk        (sonar_clk),
    .rst_n      (rst_n),
    .lane_done  (lane_done[0]),
    .lane0_re   (lane_re[0]),
    .lane0_im   (lane_im[0]),
    .lane1_re   (lane_re[1]),
    .lane1_im   (lane_im[1]),
    .lane2_re   (lane_re[2]),
    .lane2_im   (lane_im[2]),
    .meta_ping  (meta_ping),
    .meta_range (meta_range),
    .meta_elem  (meta_elem),
    .meta_shift (meta_shift),
    .out_valid  (out_valid),
    .out_ping   (out_ping),
    .out_range  (out_range),
    .out_elem   (out_elem),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  slice_config #(
    .TAPS (Taps)
  ) u_config (
    .clk           (sonar_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_commit    (cfg_commit),
    .mark          (word_mark),
    .apply         (apply),
    .nco_freq      (nco_freq),
    .run_applied   (run_applied),
    .apply_wait    (apply_wait),
    .working_coefs (working_coefs),
    .working_shift (working_shift)
  );

  slice_status u_status (
    .clk                (sonar_clk),
    .rst_n              (rst_n),
    .mark               (word_mark),
    .applied            (apply),
    .frame_error        (frame_error),
    .overrun            (overrun),
    .status_mark        (status_mark),
    .status_applied     (status_applied),
    .status_frame_error (status_frame_error)
  );

endmodule
