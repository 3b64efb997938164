// Tile bank crossbar

module tile_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       in_valid,
  input  logic [3:0][2:0]  in_bank,
  input  logic [3:0][8:0]  in_addr,
  input  logic [3:0]       in_half,
  input  logic [3:0][31:0] in_data,

  output logic [7:0]       bank_valid,
  output logic [7:0][8:0]  bank_addr,
  output logic [7:0]       bank_half,
  output logic [7:0][31:0] bank_data
);

  typedef struct packed {
    logic        set;
    logic [6:0]  addr;
    logic        half;
    logic [31:0] data;
  } word_t;

  // A slice fills one set at a time, so each queue serves bank k of both sets.
  // The top two address bits are the slice number and are not stored.
  word_t            head [4][4];
  logic [3:0][3:0]  has_head;
  logic [3:0][3:0]  push;
  logic [3:0][3:0]  pop;
  logic [3:0][7:0]  offer;
  logic [3:0][7:0]  serve;
  word_t [3:0]      incoming;

  // Steer each slice's word to its bank queue
  for (genvar s = 0; s < 4; s++) begin : g_push
    assign incoming[s] = '{set: in_bank[s][2], addr: in_addr[s][6:0], half: in_half[s], data: in_data[s]};
    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign push[s][k] = in_valid[s] && (in_bank[s][1:0] == 2'(k));
    end
  end

  // Offer each queue head to its bank
  for (genvar s = 0; s < 4; s++) begin : g_offer
    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign offer[s][b] = has_head[s][b % 4] && (head[s][b % 4].set == 1'(b / 4));
    end
  end

  // Serve the lowest slice first at each bank
  for (genvar b = 0; b < 8; b++) begin : g_arbiter
    assign serve[0][b] = offer[0][b];
    assign serve[1][b] = offer[1][b] && !offer[0][b];
    assign serve[2][b] = offer[2][b] && !(offer[0][b] || offer[1][b]);
    assign serve[3][b] = offer[3][b] && !(offer[0][b] || offer[1][b] || offer[2][b]);

    always_comb begin
      bank_valid[b] = |{serve[3][b], serve[2][b], serve[1][b], serve[0][b]};
      bank_addr[b]  = {2'd0, head[0][b % 4].addr};
      bank_half[b]  = head[0][b % 4].half;
      bank_data[b]  = head[0][b % 4].data;
      for (int s = 1; s < 4; s++) begin
        if (serve[s][b]) begin
          bank_addr[b] = {2'(s), head[s][b % 4].addr};
          bank_half[b] = head[s][b % 4].half;
          bank_data[b] = head[s][b % 4].data;
        end
      end
    end
  end

  // Keep one word per slice and bank
  // A slice's outputs to one queue come at least 4 cycles apart, since consecutive outputs go to consecutive banks,
  // and a head waits at most 3 cycles behind the lower slices, so a push never meets a waiting head.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar k = 0; k < 4; k++) begin : g_queue
      assign pop[s][k] = serve[s][k] || serve[s][k + 4];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          has_head[s][k] <= 1'b0;
        end else if (pop[s][k] || push[s][k]) begin
          has_head[s][k] <= push[s][k];
        end
      end

      // Gate the head word
      logic  head_clk;
      word_t head_word;

      clock_gate u_head_gate (
        .clk       (clk),
        .enable    ((pop[s][k] || (push[s][k] && !has_head[s][k])) || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
      );

      always_ff @(posedge head_clk) begin
        head_word <= incoming[s];
      end

      assign head[s][k] = head_word;

      // Check that a push finds the queue empty or its head leaving
      // A run may start from any state, in which the queue can hold a head that no push made, and the benches reset
      // the block within its first ten cycles, so the check starts at the sixteenth ($past of a constant is 0 before).
      queue_free : assert property (@(posedge clk) disable iff (!rst_n)
        $past(1'b1, 16) && push[s][k] && has_head[s][k] |-> pop[s][k]);
    end
  end

endmodule
