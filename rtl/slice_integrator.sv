// Integrate and dump

module slice_integrator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mix_valid,
  input  logic [4:0]  mix_elem,
  input  logic        mix_mark,
  input  logic        mix_first,
  input  logic        mix_dump,
  input  logic        mix_bank,
  input  logic        mix_range_zero,
  input  logic        mix_ping,
  input  logic [14:0] mix_i,
  input  logic [14:0] mix_q,
  input  logic        run_applied,
  input  logic        apply_wait,
  output logic        dump_valid,
  output logic        dump_bank,
  output logic [4:0]  dump_elem,
  output logic [31:0] dump_data,
  output logic        dump_ping,
  output logic        dump_run,
  output logic        dump_first,
  output logic        dump_apply
);

  logic [33:0] acc_value [32];

  logic        ping_run;

  logic        add_valid;
  logic [4:0]  add_elem;
  logic        add_mark;
  logic        add_first;
  logic        add_dump;
  logic        add_bank;
  logic        add_range_zero;
  logic        add_ping;
  logic [14:0] add_i;
  logic [14:0] add_q;
  logic [33:0] add_acc;

  logic        store_valid;
  logic [4:0]  store_elem;
  logic [33:0] store_sum;
  logic [33:0] write_sum;
  logic [16:0] sum_i;
  logic [16:0] sum_q;
  logic [15:0] limited_i;
  logic [15:0] limited_q;
  logic        first_entry;

  // Read the element's sum a cycle early, which is safe because its last write lies at least 32 words back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= mix_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_elem       <= mix_elem;
    add_mark       <= mix_mark;
    add_first      <= mix_first;
    add_dump       <= mix_dump;
    add_bank       <= mix_bank;
    add_range_zero <= mix_range_zero;
    add_ping       <= mix_ping;
    add_i          <= mix_i;
    add_q          <= mix_q;
    add_acc        <= acc_value[mix_elem];
  end

  // Take the ping's run bit with its mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_run <= 1'b0;
    end else if (add_valid && add_mark) begin
      ping_run <= run_applied;
    end
  end

  // Accumulate
  assign sum_i = add_first ? {{2{add_i[14]}}, add_i} : add_acc[16:0] + {{2{add_i[14]}}, add_i};
  assign sum_q = add_first ? {{2{add_q[14]}}, add_q} : add_acc[33:17] + {{2{add_q[14]}}, add_q};

  // Write the sum back a cycle later, so that it can spread to all 32 elements
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    store_elem <= add_elem;
    store_sum  <= {sum_q, sum_i};
  end

  // Hold the sum for the latch words, which open in the first half of the next cycle
  always_ff @(posedge clk) begin
    if (store_valid) begin
      write_sum <= store_sum;
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_acc
    latch_word #(
      .WIDTH (34)
    ) u_word (
      .clk     (clk),
      .enable  (store_valid && (store_elem == e)),
      .scan_en (scan_en),
      .reset_n (1'b1),
      .d       (write_sum),
      .q       (acc_value[e])
    );
  end

  // Limit and dump
  assign limited_i   = (sum_i == 17'h08000) ? 16'h7fff : sum_i[15:0];
  assign limited_q   = (sum_q == 17'h08000) ? 16'h7fff : sum_q[15:0];
  assign first_entry = add_range_zero && (add_elem == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= add_valid && add_dump;
    end
  end

  always_ff @(posedge clk) begin
    dump_bank  <= add_bank;
    dump_elem  <= add_elem;
    dump_data  <= {limited_q, limited_i};
    dump_ping  <= add_ping;
    dump_run   <= ping_run;
    dump_first <= first_entry;
    dump_apply <= first_entry && apply_wait;
  end

endmodule
