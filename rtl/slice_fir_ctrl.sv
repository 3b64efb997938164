// FIR controller and history schedule

module slice_fir_ctrl #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        next_bank,
  output logic [4:0]  next_elem,
  input  logic        next_valid,
  input  logic        next_ping,
  input  logic        next_run,
  input  logic        next_first,
  input  logic        next_apply,
  input  logic [31:0] next_data,
  output logic        ping,
  input  logic        head_valid,
  input  logic        head_bank,
  input  logic        head_ping,
  input  logic        head_run,
  input  logic        head_first,
  input  logic        head_apply,
  input  logic [31:0] head_data,
  output logic        take,
  output logic        take_bank,
  output logic [4:0]  take_elem,
  output logic        flush,
  output logic        flush_keep,
  output logic        apply,
  input  logic [4:0]  working_shift,
  output logic        mem_enable,
  output logic        mem_write,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem0_wdata,
  output logic [63:0] mem1_wdata,
  input  logic [63:0] mem0_rdata,
  input  logic [63:0] mem1_rdata,
  output logic        tap_valid,
  output logic [3:0]  tap_phase,
  output logic [2:0]  tap_zero,
  output logic [31:0] tap_newest,
  output logic [63:0] tap_mem0,
  output logic [63:0] tap_mem1,
  output logic        meta_ping,
  output logic [11:0] meta_range,
  output logic [4:0]  meta_elem,
  output logic [4:0]  meta_shift
);

  localparam logic [3:0] LastRead = 4'd13;
  localparam logic [3:0] WritePhase = 4'd14;

  // Position in the dump order
  logic [11:0] range;

  // Access stage, the cycle in which the SRAM pins hold the access
  logic        access_active;
  logic [3:0]  access_phase;
  logic        access_ping;
  logic [11:0] access_range;
  logic [4:0]  access_elem;
  logic [2:0]  access_zero;

  logic        read1_valid;
  logic [3:0]  read1_phase;
  logic [2:0]  read1_zero;
  logic        read2_valid;
  logic [3:0]  read2_phase;
  logic [2:0]  read2_zero;

  logic [31:0] newest;
  logic [31:0] oldest0;
  logic [31:0] oldest1;
  logic [63:0] capture0;
  logic [63:0] capture1;

  logic        can_take;
  logic        take_next;
  logic        take_head;
  logic        taken_run;
  logic        taken_first;
  logic        taken_apply;
  logic [31:0] taken_data;
  logic        taken_ping;
  logic [11:0] taken_range;
  logic        start;

  // Choose the next entry
  assign can_take  = !access_active || (access_phase == WritePhase);
  assign take_next = can_take && next_valid && (next_ping == ping) && !next_first;
  assign take_head = can_take && !take_next && head_valid && head_first;
  assign take      = take_next || take_head;
  assign take_bank = take_next ? next_bank : head_bank;
  assign take_elem = take_next ? next_elem : 5'd0;

  // Drop what is left of older pings at a new ping
  assign flush      = take_head;
  assign flush_keep = head_ping;

  assign taken_run   = take_next ? next_run : head_run;
  assign taken_first = take_next ? next_first : head_first;
  assign taken_apply = take_next ? next_apply : head_apply;
  assign taken_data  = take_next ? next_data : head_data;
  assign taken_ping  = take_next ? ping : head_ping;
  assign taken_range = take_next ? ((next_elem == 5'd0) ? range + 12'd1 : range) : 12'd0;
  assign start       = take && taken_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping      <= 1'b0;
      range     <= 12'd0;
      next_bank <= 1'b0;
      next_elem <= 5'd0;
      apply     <= 1'b0;
    end else begin
      apply <= take && taken_first && taken_apply;
      if (take) begin
        ping      <= taken_ping;
        range     <= taken_range;
        next_bank <= (take_elem == 5'd31) ? ~take_bank : take_bank;
        next_elem <= take_elem + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      newest <= taken_data;
    end
  end

  // Run the history schedule, 14 reads oldest first and then one write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_active <= 1'b0;
      access_phase  <= 4'd0;
      mem_enable    <= 1'b0;
      mem_write     <= 1'b0;
    end else if (start) begin
      access_active <= 1'b1;
      access_phase  <= 4'd0;
      mem_enable    <= 1'b1;
      mem_write     <= 1'b0;
    end else if (access_active && (access_phase != WritePhase)) begin
      access_phase <= access_phase + 4'd1;
      mem_write    <= access_phase == LastRead;
    end else begin
      access_active <= 1'b0;
      mem_enable    <= 1'b0;
      mem_write     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_ping  <= taken_ping;
      access_range <= taken_range;
      access_elem  <= take_elem;
      mem_addr     <= {take_elem, taken_range[3:0] + 4'd2};
    end else if (access_active && (access_phase == LastRead)) begin
      mem_addr    <= {access_elem, access_range[3:0]};
    end else if (access_active) begin
      mem_addr[3:0] <= mem_addr[3:0] + 4'd1;
    end
  end

  // Write zero to the halves that no lane reads
  // The write takes the newest and the two oldest taps straight from their registers, which load again only for the
  // next output, at its start and its first reads, after this write.
  assign mem0_wdata = {(LANES > 2) ? oldest1 : 32'd0, newest};
  assign mem1_wdata = {32'd0, (LANES > 1) ? oldest0 : 32'd0};

  // Mark the taps older than the ping start
  always_comb begin
    access_zero[0] = (access_phase != 4'd0) && ({8'd0, 4'd14 - access_phase} > access_range);
    access_zero[1] = {7'd0, 5'd27 - {1'b0, access_phase}} > access_range;
    access_zero[2] = {6'd0, 6'd41 - {2'b0, access_phase}} > access_range;
  end

  // Follow the reads to the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      tap_valid   <= 1'b0;
    end else begin
      read1_valid <= access_active && (access_phase != WritePhase);
      read2_valid <= read1_valid;
      tap_valid   <= read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_phase <= access_phase;
    read1_zero  <= access_zero;
    read2_phase <= read1_phase;
    read2_zero  <= read1_zero;
    tap_phase   <= read2_phase;
    tap_zero    <= read2_zero;
  end

  // Capture the SRAM outputs
  always_ff @(posedge clk) begin
    capture0 <= mem0_rdata;
    capture1 <= mem1_rdata;
  end

  // Keep the oldest taps of lanes 0 and 1 for the write cycle
  always_ff @(posedge clk) begin
    if (read2_valid && (read2_phase == 4'd1)) begin
      oldest0 <= capture0[31:0];
    end
    if (read2_valid && (read2_phase == 4'd0)) begin
      oldest1 <= capture1[31:0];
    end
  end

  // Register the lane inputs
  // Lane 0 takes the newest tap at phase 0, four cycles after the start that loaded it, and the next start comes 15
  // cycles or more after that start, so the tap needs no register of its own.
  assign tap_newest = newest;

  always_ff @(posedge clk) begin
    tap_mem0 <= capture0;
    tap_mem1 <= capture1;
  end

  // Check that lane 0 and the write find the taps as they were a cycle before, as registers between would give them
  // A run may start from any state, and the benches reset the block within their first ten cycles, so the checks start
  // at the sixteenth ($past of a constant is 0 before).
  newest_held : assert property (@(posedge clk) disable iff (!rst_n)
    $past(1'b1, 16) && tap_valid && (tap_phase == 4'd0) |-> $stable(newest));
  write_held : assert property (@(posedge clk) disable iff (!rst_n)
    $past(1'b1, 16) && mem_write |-> $stable(newest) && $stable(oldest0) && $stable(oldest1));

  // Hold the output tags from the last read
  always_ff @(posedge clk) begin
    if (access_active && (access_phase == LastRead)) begin
      meta_ping  <= access_ping;
      meta_range <= access_range;
      meta_elem  <= access_elem;
      meta_shift <= working_shift;
    end
  end

endmodule
