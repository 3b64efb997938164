// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP
  localparam int Chains = 20;
`else
  localparam int Chains = 4;
`endif
  localparam int PatternBits = 48;
  localparam int HeaderBits = 9;
  localparam real HalfPeriodNs = 20.0;

  logic              clock = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire  [Chains-1:0] scan_out;

  int length [Chains];
  int invert [Chains];
  int errors [Chains];
  int marker_cycle [Chains];
  logic [HeaderBits-1:0] history [Chains];

  // Run both clocks at the shift period
  always #(HalfPeriodNs) clock = ~clock;

`ifdef TOP
  sonar_rx dut (
    .sonar_clk     (clock),
    .fabric_clk    (clock),
    .sonar_rst_n   (1'b1),
    .ahb_hresetn   (1'b1),
    .elem0_valid   (1'b0),
    .elem0_data    (16'h0000),
    .elem1_valid   (1'b0),
    .elem1_data    (16'h0000),
    .elem2_valid   (1'b0),
    .elem2_data    (16'h0000),
    .elem3_valid   (1'b0),
    .elem3_data    (16'h0000),
    .video_tdata   (),
    .video_tvalid  (),
    .video_tready  (1'b1),
    .video_tlast   (),
    .video_tuser   (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'h0000_0000),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .fabric_irq    (),
    .pt_in_data    (128'h0),
    .pt_in_side    (16'h0000),
    .pt_in_valid   (1'b0),
    .pt_out_data   (),
    .pt_out_side   (),
    .pt_out_valid  (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  channel_slice dut (
    .sonar_clk          (clock),
    .sonar_rst_n        (1'b1),
    .elem_valid         (1'b0),
    .elem_data          (16'h0000),
    .cfg_valid          (1'b0),
    .cfg_addr           (7'h00),
    .cfg_data           (16'h0000),
    .cfg_commit         (1'b0),
    .out_valid          (),
    .out_ping           (),
    .out_range          (),
    .out_elem           (),
    .out_i              (),
    .out_q              (),
    .status_mark        (),
    .status_applied     (),
    .status_frame_error (),
    .scan_en            (1'b1),
    .scan_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`endif

  // Give each chain a marker, its own index and then alternating ones and zeros
  // The index tells two chains of equal length apart, and the marker catches a shift by an even count.
  function automatic logic pattern_bit(int chain, int position);
    if (position < 4) return position < 3;
    if (position < HeaderBits) return chain[HeaderBits - 1 - position];
    return position % 2 == 1;
  endfunction

  // Assemble the marker and index in the order in which they leave the chain
  function automatic logic [HeaderBits-1:0] header(int chain);
    logic [HeaderBits-1:0] bits;
    for (int position = 0; position < HeaderBits; position++) begin
      bits[HeaderBits - 1 - position] = pattern_bit(chain, position);
    end
    return bits;
  endfunction

  // Describe where the marker came out
  function automatic string marker_text(int chain);
    if (marker_cycle[chain] < 0) return "marker never seen";
    return $sformatf("marker after %0d cycles", marker_cycle[chain]);
  endfunction

  initial begin
    int cycles;
    int checked;
    int failed;

    // Read the chain lengths and inversions counted from the netlist
    cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan: no length or inversion given for chain %0d", chain);
      end
      if (length[chain] + PatternBits > cycles) cycles = length[chain] + PatternBits;
      errors[chain] = 0;
      marker_cycle[chain] = -1;
      history[chain] = 'x;
    end
    $display("scan: %0d chains, %0d shift cycles at %0.1f ns", Chains, cycles, 2 * HalfPeriodNs);

    checked = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin

      // Drive the next bit of each chain while the clock is low
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = cycle < PatternBits ? pattern_bit(chain, cycle) : 1'b0;
      end
      @(posedge clock);
      @(negedge clock);

      // Compare each output with the bit shifted in a chain length before
      for (int chain = 0; chain < Chains; chain++) begin
        int offset;
        logic expected;
        history[chain] = {history[chain][HeaderBits-2:0], scan_out[chain] ^ invert[chain][0]};
        if (marker_cycle[chain] < 0 && history[chain] === header(chain)) marker_cycle[chain] = cycle + 2 - HeaderBits;
        offset = cycle + 1 - length[chain];
        if (offset < 0 || offset >= PatternBits) continue;
        expected = pattern_bit(chain, offset) ^ invert[chain][0];
        checked++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("scan: chain %0d bit %0d after %0d cycles is %b, expected %b", chain, offset, cycle + 1, scan_out[chain], expected);
          end
          errors[chain]++;
        end
        if (offset == PatternBits - 1) begin
          $display("scan: chain %0d, %0d flops, %0d inversions, %s, %0d of %0d bits wrong",
                   chain, length[chain], invert[chain], marker_text(chain), errors[chain], PatternBits);
        end
      end

      // Report progress
      if ((cycle + 1) % 500 == 0) $display("scan: %0d of %0d cycles, %0d bits checked", cycle + 1, cycles, checked);
    end

    // Give the verdict
    failed = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (errors[chain] != 0 || length[chain] < 1 || marker_cycle[chain] != length[chain]) begin
        $error("scan: chain %0d failed, %s against a length of %0d, %0d bits wrong",
               chain, marker_text(chain), length[chain], errors[chain]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN SHIFT PASS %0d chains, %0d bits checked", Chains, checked);
    else $display("SCAN SHIFT FAIL %0d of %0d chains", failed, Chains);
    $finish;
  end

endmodule
