// Dump store

module slice_dump_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [4:0]  write_elem,
  input  logic [31:0] write_data,
  input  logic        write_ping,
  input  logic        write_run,
  input  logic        write_first,
  input  logic        write_apply,
  input  logic        next_bank,
  input  logic [4:0]  next_elem,
  output logic        next_valid,
  output logic        next_ping,
  output logic        next_run,
  output logic        next_first,
  output logic        next_apply,
  output logic [31:0] next_data,
  input  logic        fir_ping,
  output logic        head_valid,
  output logic        head_bank,
  output logic        head_ping,
  output logic        head_run,
  output logic        head_first,
  output logic        head_apply,
  output logic [31:0] head_data,
  input  logic        take,
  input  logic        take_bank,
  input  logic [4:0]  take_elem,
  input  logic        flush,
  input  logic        flush_keep,
  output logic        overrun
);

  localparam int Width = 36;

  logic [63:0]      valid;
  logic [Width-1:0] entry [64];
  logic [5:0]       write_index;
  logic [5:0]       take_index;
  logic [5:0]       next_index;
  logic [Width-1:0] next_entry;
  logic [Width-1:0] head_entry;
  logic [1:0]       head_found;
  logic [Width-1:0] write_entry;

  assign write_index = {write_bank, write_elem};
  assign take_index  = {take_bank, take_elem};
  assign next_index  = {next_bank, next_elem};

  // Hold the written entry as {apply, first, run, ping, q, i}
  // It loads only at a write, so that the words' data inputs stay still between writes.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_entry <= {write_apply, write_first, write_run, write_ping, write_data};
    end
  end

  // Store the entries in latch words
  // A word opens in the first half of the cycle after its write and takes the held entry, so it shows the entry
  // from the same cycle as a register on the gated clock would.
  for (genvar n = 0; n < 64; n++) begin : g_entry
    latch_word #(
      .WIDTH (Width)
    ) u_word (
      .clk     (clk),
      .enable  (write_valid && (write_index == n)),
      .scan_en (scan_en),
      .reset_n (1'b1),
      .d       (write_entry),
      .q       (entry[n])
    );
  end

  // Track which entries are unread
  for (genvar n = 0; n < 64; n++) begin : g_valid
    logic written;
    logic taken;
    logic flushed;

    assign written = write_valid && (write_index == n);
    assign taken   = take && (take_index == n);
    assign flushed = flush && (entry[n][32] != flush_keep);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[n] <= 1'b0;
      end else if (written) begin
        valid[n] <= 1'b1;
      end else if (taken || flushed) begin
        valid[n] <= 1'b0;
      end
    end
  end

  // Flag a write to an unread entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else begin
      overrun <= write_valid && valid[write_index] && !(take && (take_index == write_index));
    end
  end

  // Read the next entry
  assign next_entry = entry[next_index];
  assign next_valid = valid[next_index];
  assign next_data  = next_entry[31:0];
  assign next_ping  = next_entry[32];
  assign next_run   = next_entry[33];
  assign next_first = next_entry[34];
  assign next_apply = next_entry[35];

  // Find a ping's first entry at element 0 of either bank, the one of a ping other than the FIR's if both hold one
  assign head_found[0] = valid[0] && entry[0][34];
  assign head_found[1] = valid[32] && entry[32][34];
  assign head_bank     = head_found[1] && (!head_found[0] || (entry[32][32] != fir_ping));
  assign head_entry    = head_bank ? entry[32] : entry[0];
  assign head_valid    = |head_found;

  assign head_data  = head_entry[31:0];
  assign head_ping  = head_entry[32];
  assign head_run   = head_entry[33];
  assign head_first = head_entry[34];
  assign head_apply = head_entry[35];

endmodule
