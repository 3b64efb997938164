// Slice configuration bus and commit

module slice_cfg_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Shadow writes and commit requests from the register file
  input  logic        write_valid,
  input  logic [6:0]  write_addr,
  input  logic [15:0] write_data,
  input  logic        commit_request,
  output logic        pending,
  output logic [7:0]  ping_count,
  output logic [7:0]  mark_ping,

  // Status of the four slices, as registered by their links
  input  logic [3:0]  status_mark,
  input  logic [3:0]  status_applied,

  // Common bus to the four links
  output logic        cfg_valid,
  output logic [6:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic        cfg_commit
);

  // Marks of one ping arrive within a frame of each other; a round still open
  // after 512 cycles lost a mark and is dropped, well inside the 8-frame ping.
  localparam int ROUND_BITS = 9;

  logic [3:0]            marks_seen;
  logic                  round_open;
  logic [ROUND_BITS-1:0] round_age;
  logic                  any_mark;
  logic                  new_round;
  logic [3:0]            marks_next;
  logic                  round_complete;
  logic                  commit_sent;
  logic [3:0]            applied_seen;
  logic                  commit_fire;
  logic                  count_clk;
  logic [7:0]            count_next;

  // Register the write bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_addr  <= '0;
      cfg_data  <= '0;
    end else begin
      cfg_valid <= write_valid;
      cfg_addr  <= write_addr;
      cfg_data  <= write_data;
    end
  end

  // Group marks into rounds
  assign any_mark       = |status_mark;
  assign new_round      = any_mark && (!round_open || |(status_mark & marks_seen));
  assign marks_next     = new_round ? status_mark : (marks_seen | status_mark);
  assign round_complete = any_mark && (&marks_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marks_seen <= '0;
      round_open <= 1'b0;
      round_age  <= '0;
    end else begin
      if (round_complete) begin
        marks_seen <= '0;
        round_open <= 1'b0;
        round_age  <= '0;
      end else if (any_mark) begin
        marks_seen <= marks_next;
        round_open <= 1'b1;
        if (new_round) begin
          round_age <= '0;
        end
      end else if (round_open) begin
        if (&round_age) begin
          marks_seen <= '0;
          round_open <= 1'b0;
          round_age  <= '0;
        end else begin
          round_age <= round_age + 1'b1;
        end
      end
    end
  end

  // Count the pings
  assign count_next = ping_count + 8'd1;

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    ((new_round) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_count <= '0;
    end else begin
      ping_count <= count_next;
    end
  end

  // Name the ping that this cycle's marks open or join
  assign mark_ping = new_round ? count_next : ping_count;

  // Release the commit with the fourth mark
  assign commit_fire = round_complete && ((pending && !commit_sent) || commit_request);
  assign cfg_commit  = commit_fire;

  // Hold pending until every slice has applied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      commit_sent  <= 1'b0;
      applied_seen <= '0;
    end else begin
      if (commit_request) begin
        pending <= 1'b1;
      end

      if (commit_fire) begin
        commit_sent  <= 1'b1;
        applied_seen <= '0;
      end else if (commit_sent) begin
        if (&(applied_seen | status_applied)) begin
          pending      <= 1'b0;
          commit_sent  <= 1'b0;
          applied_seen <= '0;
        end else begin
          applied_seen <= applied_seen | status_applied;
        end
      end
    end
  end

endmodule
