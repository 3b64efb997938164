// Slice configuration

module slice_config #(
  parameter int TAPS = 28
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cfg_valid,
  input  logic [6:0]           cfg_addr,
  input  logic [15:0]          cfg_data,
  input  logic                 cfg_commit,
  input  logic                 mark,
  input  logic                 apply,
  output logic [31:0]          nco_freq,
  output logic                 run_applied,
  output logic                 apply_wait,
  output logic [TAPS*32-1:0]   working_coefs,
  output logic [4:0]           working_shift
);

  localparam logic [6:0] FreqLowAddr  = 7'd96;
  localparam logic [6:0] FreqHighAddr = 7'd97;
  localparam logic [6:0] ControlAddr  = 7'd98;

  logic        write_valid;
  logic [6:0]  write_addr;
  logic [15:0] write_data;
  logic        commit;
  logic        delayed_valid;
  logic [6:0]  delayed_addr;
  logic [15:0] delayed_data;
  logic [15:0] shadow_data;

  logic [TAPS*32-1:0] shadow_coefs;
  logic [31:0]        shadow_freq;
  logic               shadow_run;
  logic [4:0]         shadow_shift;
  logic               pending;
  logic               apply_delayed;
  logic               working_clk;

  // Register the ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      commit      <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
      commit      <= cfg_commit;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  // Delay the coefficient writes by one cycle
  // Without the delay, a half-word whose write enable meets the working set's would open together with the
  // working set and pass its new value on, where a register would have passed the old one. Nothing else reads
  // the shadow coefficients.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    delayed_addr <= write_addr;
    if (write_valid) begin
      delayed_data <= write_data;
    end
    if (delayed_valid) begin
      shadow_data <= delayed_data;
    end
  end

  // Write the shadow coefficients, one latch half-word each
  for (genvar n = 0; n < 2 * TAPS; n++) begin : g_shadow
    latch_word #(
      .WIDTH     (16),
      .KIT_CELLS (1'b1)
    ) u_word (
      .clk     (clk),
      .enable  (delayed_valid && (delayed_addr == n)),
      .scan_en (scan_en),
      .reset_n (rst_n),
      .d       (shadow_data),
      .q       (shadow_coefs[n*16 +: 16])
    );
  end

  // Write the shadow frequency and control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_freq  <= 32'd0;
      shadow_run   <= 1'b0;
      shadow_shift <= 5'd15;
    end else if (write_valid) begin
      if (write_addr == FreqLowAddr) begin
        shadow_freq[15:0] <= write_data;
      end
      if (write_addr == FreqHighAddr) begin
        shadow_freq[31:16] <= write_data;
      end
      if (write_addr == ControlAddr) begin
        shadow_run   <= write_data[0];
        shadow_shift <= write_data[12:8];
      end
    end
  end

  // Apply the frequency and run bit at the mark, the rest when the FIR reaches the ping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      apply_wait    <= 1'b0;
      apply_delayed <= 1'b0;
      nco_freq      <= 32'd0;
      run_applied   <= 1'b0;
    end else begin
      apply_delayed <= apply;
      if (mark && pending) begin
        pending     <= commit;
        apply_wait  <= 1'b1;
        nco_freq    <= shadow_freq;
        run_applied <= shadow_run;
      end else begin
        if (commit) begin
          pending <= 1'b1;
        end
        if (apply) begin
          apply_wait <= 1'b0;
        end
      end
    end
  end

  // Load the working set one cycle after the apply, so that the output before it keeps the old set
  clock_gate u_working_gate (
    .clk       (clk),
    .enable    (apply_delayed),
    .scan_en   (scan_en),
    .gated_clk (working_clk)
  );

  // Take the coefficients straight from the shadow latches. A shadow half-word can open together with this word
  // only for a write from before the load, which belongs in the working set. The shift stays a register, because
  // its shadow register can change on the opening edge. A reset that arrives while this word is open clears the
  // shadow under it, so the word then holds zeros where a register would have kept the loaded set.
  storage_latch #(
    .WIDTH (TAPS * 32)
  ) u_working (
    .gate    (working_clk),
    .reset_n (1'b1),
    .d       (shadow_coefs),
    .q       (working_coefs)
  );

  always_ff @(posedge working_clk) begin
    working_shift <= shadow_shift;
  end

endmodule
