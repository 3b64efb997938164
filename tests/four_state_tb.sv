// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real SonarHalfNs = 3.846;
  localparam real FabricHalfNs = 10.0;
  localparam real SonarResetNs = 120.0;
  localparam real FabricResetNs = 80.0;
  localparam int RunCycles = 400;
  localparam int Outputs = 22;

  logic sonar_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic sonar_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic pt_in_valid = 1'bx;
  logic pt_known = 1'b0;
  logic checking = 1'b0;

  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        fabric_irq;
  wire        video_tvalid;
  wire        video_tlast;
  wire [15:0] video_tuser;
  wire        pt_out_valid;

  string names [Outputs];
  int    unknown [Outputs];
  int    samples [Outputs];
  int    pt_cycles;
  int    pt_unknown;
  int    pt_samples;
  int    pt_first_known = -1;

  // Run the two clocks apart in phase, as they are asynchronous
  always #(SonarHalfNs) sonar_clk = ~sonar_clk;

  initial begin
    #1.3;
    forever #(FabricHalfNs) fabric_clk = ~fabric_clk;
  end

  sonar_rx dut (
    .sonar_clk     (sonar_clk),
    .fabric_clk    (fabric_clk),
    .sonar_rst_n   (sonar_rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .elem0_valid   (1'b0),
    .elem0_data    (16'h0000),
    .elem1_valid   (1'b0),
    .elem1_data    (16'h0000),
    .elem2_valid   (1'b0),
    .elem2_data    (16'h0000),
    .elem3_valid   (1'b0),
    .elem3_data    (16'h0000),
    .video_tdata   (),
    .video_tvalid  (video_tvalid),
    .video_tready  (1'b1),
    .video_tlast   (video_tlast),
    .video_tuser   (video_tuser),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'h0000_0000),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (ahb_hresp),
    .fabric_irq    (fabric_irq),
    .pt_in_data    (128'h0),
    .pt_in_side    (16'h0000),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (),
    .pt_out_side   (),
    .pt_out_valid  (pt_out_valid),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (20'h00000),
    .scan_out      ()
  );

  // Gather the control outputs of the top and of each slice
  // The slices' outputs are read at their instance ports, since the top registers them before any port.
  // The reduction of video_tuser is unknown when any of its bits is.
  function automatic logic [Outputs-1:0] controls();
    return {
      ahb_hreadyout, ahb_hresp, fabric_irq,
      video_tvalid, video_tlast, ^video_tuser,
      dut.u_slice0.out_valid, dut.u_slice0.status_mark, dut.u_slice0.status_applied, dut.u_slice0.status_frame_error,
      dut.u_slice1.out_valid, dut.u_slice1.status_mark, dut.u_slice1.status_applied, dut.u_slice1.status_frame_error,
      dut.u_slice2.out_valid, dut.u_slice2.status_mark, dut.u_slice2.status_applied, dut.u_slice2.status_frame_error,
      dut.u_slice3.out_valid, dut.u_slice3.status_mark, dut.u_slice3.status_applied, dut.u_slice3.status_frame_error
    };
  endfunction

  // Sample every control output, and pt_out_valid from two cycles after a known pt_in_valid
  task automatic sample(string clock);
    logic [Outputs-1:0] values;
    values = controls();
    for (int index = 0; index < Outputs; index++) begin
      logic value;
      value = values[Outputs - 1 - index];
      samples[index]++;
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown[index] < 3) $display("state: %s is %b at %0.3f ns (%s)", names[index], value, $realtime, clock);
        unknown[index]++;
      end
    end
    if (pt_known && pt_cycles >= 2) begin
      pt_samples++;
      if (pt_out_valid !== 1'b0 && pt_out_valid !== 1'b1) begin
        if (pt_unknown < 3) $display("state: pt_out_valid is %b at %0.3f ns, %0d cycles after pt_in_valid became known", pt_out_valid, $realtime, pt_cycles);
        pt_unknown++;
      end
    end
  endtask

  // Check on both clocks once both resets are released
  always @(negedge sonar_clk) if (checking) sample("sonar_clk");
  always @(negedge fabric_clk) if (checking) sample("fabric_clk");

  // Count sonar_clk edges since pt_in_valid became known
  always @(posedge sonar_clk) if (pt_known) pt_cycles++;

  // Note when pt_out_valid first becomes known, since the stages have no reset
  always @(negedge sonar_clk) begin
    if (pt_known && pt_first_known < 0 && (pt_out_valid === 1'b0 || pt_out_valid === 1'b1)) pt_first_known = pt_cycles;
  end

  initial begin
    int failed;
    names = '{"ahb_hreadyout", "ahb_hresp", "fabric_irq", "video_tvalid", "video_tlast", "video_tuser[15:0]",
              "u_slice0.out_valid", "u_slice0.status_mark", "u_slice0.status_applied", "u_slice0.status_frame_error",
              "u_slice1.out_valid", "u_slice1.status_mark", "u_slice1.status_applied", "u_slice1.status_frame_error",
              "u_slice2.out_valid", "u_slice2.status_mark", "u_slice2.status_applied", "u_slice2.status_frame_error",
              "u_slice3.out_valid", "u_slice3.status_mark", "u_slice3.status_applied", "u_slice3.status_frame_error"};
    foreach (unknown[index]) begin
      unknown[index] = 0;
      samples[index] = 0;
    end
    pt_unknown = 0;
    pt_samples = 0;
    pt_cycles = 0;

    // Hold both resets for their minimum lengths from power-up
    $display("state: both resets low from 0 ns");

    // Release the bus reset just after a fabric_clk edge, as the system does
    #(FabricResetNs);
    @(posedge fabric_clk);
    #1.0 ahb_hresetn = 1'b1;
    $display("state: ahb_hresetn released at %0.3f ns", $realtime);

    // Release the sonar reset at a time unrelated to its clock
    #(SonarResetNs - $realtime + 0.7) sonar_rst_n = 1'b1;
    $display("state: sonar_rst_n released at %0.3f ns", $realtime);
    checking = 1'b1;

    // Give pt_in_valid a known value a few cycles later
    repeat (5) @(posedge sonar_clk);
    #1.0 pt_in_valid = 1'b0;
    pt_known = 1'b1;
    $display("state: pt_in_valid known from %0.3f ns", $realtime);

    // Run with idle inputs
    for (int cycle = 1; cycle <= RunCycles; cycle++) begin
      @(posedge sonar_clk);
      if (cycle % 100 == 0) $display("state: %0d of %0d sonar_clk cycles after reset", cycle, RunCycles);
    end

    // Give the verdict
    failed = 0;
    for (int index = 0; index < Outputs; index++) begin
      $display("state: %-28s %0d of %0d samples unknown", names[index], unknown[index], samples[index]);
      if (unknown[index] != 0) failed++;
    end
    $display("state: %-28s %0d of %0d samples unknown, known %0d cycles after pt_in_valid", "pt_out_valid", pt_unknown, pt_samples, pt_first_known);
    if (pt_unknown != 0 || pt_samples == 0) failed++;
    if (failed == 0) begin
      $display("FOUR STATE PASS every control output known after reset");
    end else begin
      $error("state: %0d control outputs unknown after reset", failed);
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
