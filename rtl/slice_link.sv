// Slice-facing registers

module slice_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration towards the slice
  input  logic        cfg_valid_in,
  input  logic [6:0]  cfg_addr_in,
  input  logic [15:0] cfg_data_in,
  input  logic        cfg_commit_in,
  output logic        cfg_valid,
  output logic [6:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic        cfg_commit,

  // Outputs and status from the slice
  input  logic        out_valid_in,
  input  logic        out_ping_in,
  input  logic [11:0] out_range_in,
  input  logic [4:0]  out_elem_in,
  input  logic [15:0] out_i_in,
  input  logic [15:0] out_q_in,
  input  logic        status_mark_in,
  input  logic        status_applied_in,
  input  logic        status_frame_error_in,
  output logic        out_valid,
  output logic        out_ping,
  output logic [11:0] out_range,
  output logic [4:0]  out_elem,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        status_mark,
  output logic        status_applied,
  output logic        status_frame_error
);

  logic word_clk;

  // Register the configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid  <= 1'b0;
      cfg_addr   <= '0;
      cfg_data   <= '0;
      cfg_commit <= 1'b0;
    end else begin
      cfg_valid  <= cfg_valid_in;
      cfg_addr   <= cfg_addr_in;
      cfg_data   <= cfg_data_in;
      cfg_commit <= cfg_commit_in;
    end
  end

  // Register the strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid          <= 1'b0;
      status_mark        <= 1'b0;
      status_applied     <= 1'b0;
      status_frame_error <= 1'b0;
    end else begin
      out_valid          <= out_valid_in;
      status_mark        <= status_mark_in;
      status_applied     <= status_applied_in;
      status_frame_error <= status_frame_error_in;
    end
  end

  // Capture the output word
  clock_gate u_word_gate (
    .clk       (clk),
    .enable    ((out_valid_in) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    out_ping  <= out_ping_in;
    out_range <= out_range_in;
    out_elem  <= out_elem_in;
    out_i     <= out_i_in;
    out_q     <= out_q_in;
  end

endmodule
