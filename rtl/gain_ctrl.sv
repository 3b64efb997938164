// Gain SRAM control

module gain_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [2:0]       gain_shift,

  // Slice outputs, one word per slice
  input  logic [3:0]       in_valid,
  input  logic [3:0][11:0] in_range,

  // Register file access to the gain curve
  input  logic             host_start,
  input  logic             host_write,
  input  logic [7:0]       host_index,
  input  logic [31:0]      host_wdata,
  output logic             host_done,
  output logic [31:0]      host_rdata,
  output logic             host_written,

  // Looked-up entries, one slice at a time
  output logic [3:0]       lookup_valid,
  output logic [31:0]      lookup_entry
);

  logic [3:0]       pending;
  logic [3:0][7:0]  index;
  logic             host_pending;
  logic [3:0]       grant;
  logic             host_grant;
  logic [7:0]       grant_index;
  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_addr;
  logic [31:0]      sram_wdata;
  logic [31:0]      sram_rdata;
  logic [3:0]       tag_slice;
  logic             tag_host;
  logic [3:0]       read_slice;
  logic             read_host;
  logic             wdata_clk;

  // Note each output's gain index
  for (genvar s = 0; s < 4; s++) begin : g_hold
    logic [11:0] shifted;

    assign shifted = in_range[s] >> gain_shift;

    logic        index_clk;
    logic [7:0]  stored;

    // A synchronous clear, so that a reset between clock edges cannot change which entry the SRAM's address takes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[s] <= 1'b0;
      end else if (in_valid[s]) begin
        pending[s] <= 1'b1;
      end else if (grant[s]) begin
        pending[s] <= 1'b0;
      end
    end

    // No reset, since the index reaches the SRAM's address only behind its pending bit
    clock_gate u_index_gate (
      .clk       (clk),
      .enable    (in_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (index_clk)
    );

    always_ff @(posedge index_clk) begin
      stored <= (|shifted[11:8]) ? 8'hff : shifted[7:0];
    end

    assign index[s] = stored;
  end

  // Serve the lowest slice first, the bus last
  // The address comes only from registers that no reset clears between clock edges: the pending bits, the slices'
  // indexes and the bus request's index. The bus request's own pending bit takes the reset asynchronously, so a
  // reset between edges can only withdraw the enable and the write bit of a bus access.
  always_comb begin
    grant       = '0;
    grant_index = host_index;
    if (pending[0]) begin
      grant[0]    = 1'b1;
      grant_index = index[0];
    end else if (pending[1]) begin
      grant[1]    = 1'b1;
      grant_index = index[1];
    end else if (pending[2]) begin
      grant[2]    = 1'b1;
      grant_index = index[2];
    end else if (pending[3]) begin
      grant[3]    = 1'b1;
      grant_index = index[3];
    end
  end

  assign host_grant = host_pending && !(|pending);

  // Track the bus request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (host_start) begin
      host_pending <= 1'b1;
    end else if (host_grant) begin
      host_pending <= 1'b0;
    end
  end

  // Register the SRAM controls
  // No reset here, since a reset between clock edges at the macro pins could corrupt the gain curve that it keeps.
  always_ff @(posedge clk) begin
    sram_enable <= (|grant) || host_grant;
    sram_write  <= host_grant && host_write;
    sram_addr   <= grant_index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_slice <= '0;
      tag_host  <= 1'b0;
    end else begin
      tag_slice <= grant;
      tag_host  <= host_grant;
    end
  end

  clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    ((host_grant) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= host_wdata;
  end

  sram_256x32 u_sram (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Flag the edge at which the macro takes a bus write
  assign host_written = sram_enable && sram_write;

  // Follow each access to its capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slice   <= '0;
      read_host    <= 1'b0;
      lookup_valid <= '0;
      host_done    <= 1'b0;
    end else begin
      read_slice   <= tag_slice;
      read_host    <= tag_host;
      lookup_valid <= read_slice;
      host_done    <= read_host;
    end
  end

  // Capture the read data at the macro pins
  always_ff @(posedge clk) begin
    lookup_entry <= sram_rdata;
  end

  assign host_rdata = lookup_entry;

  // Check that the macro's controls follow their inputs of the cycle before, in reset too, so that no asynchronous
  // clear reaches them between clock edges
  // The check starts at the third cycle ($past of a constant is 0 before that).
  controls_held : assert property (@(posedge clk)
    $past(1'b1, 2) |-> ({sram_enable, sram_write, sram_addr} == $past({(|grant) || host_grant, host_grant && host_write,
                                                                       grant_index})));

  // Check that the next state of the SRAM's address and data registers holds while the clock is low, in reset too,
  // and that the next state of its enable and write registers does not rise then, so that a reset in the half period
  // before the edge that takes them can only withdraw an access
  // The check ticks at both clock edges and at each rising edge compares with the falling edge before. It starts at the
  // fifth tick ($past of a constant is 0 before that).
  inputs_steady : assert property (@(edge clk)
    $past(1'b1, 4) && !clk |-> $stable({grant_index, host_wdata}) && !$rose((|grant) || host_grant)
                               && !$rose(host_grant && host_write));

endmodule
