// Sonar register file

module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Accesses from the bridge
  input  logic             access,
  input  logic             write,
  input  logic [9:0]       addr,
  input  logic [31:0]      wdata,
  output logic             done,
  output logic             error,
  output logic [31:0]      rdata,

  // Slice configuration and commit
  output logic             cfg_write_valid,
  output logic [6:0]       cfg_write_addr,
  output logic [15:0]      cfg_write_data,
  output logic             commit_request,
  input  logic             commit_pending,
  input  logic [7:0]       ping_count,
  input  logic [3:0]       frame_error,

  // Gain curve
  output logic             gain_start,
  output logic             gain_write,
  output logic [7:0]       gain_index,
  output logic [31:0]      gain_wdata,
  input  logic             gain_done,
  input  logic [31:0]      gain_rdata,
  output logic [2:0]       gain_shift,

  // Tile store
  output logic [11:0]      tile_first,
  output logic [7:0]       tile_count,
  output logic             count_clear,
  input  logic [15:0]      tile_skips,
  input  logic [15:0]      tile_abandons,
  input  logic             skip_event,
  input  logic             abandon_event,

  // Interrupt
  output logic             irq_level
);

  localparam int COEF_COUNT = 42;

  localparam logic [9:0] ADDR_CTRL          = 10'd0;
  localparam logic [9:0] ADDR_COMMIT        = 10'd1;
  localparam logic [9:0] ADDR_NCO_FREQ      = 10'd2;
  localparam logic [9:0] ADDR_GAIN_SHIFT    = 10'd3;
  localparam logic [9:0] ADDR_TILE_FIRST    = 10'd4;
  localparam logic [9:0] ADDR_TILE_COUNT    = 10'd5;
  localparam logic [9:0] ADDR_IRQ_STATUS    = 10'd6;
  localparam logic [9:0] ADDR_IRQ_ENABLE    = 10'd7;
  localparam logic [9:0] ADDR_TILE_SKIPS    = 10'd8;
  localparam logic [9:0] ADDR_TILE_ABANDONS = 10'd9;
  localparam logic [9:0] ADDR_FRAME_ERRORS  = 10'd10;
  localparam logic [9:0] ADDR_PING_COUNT    = 10'd11;
  localparam logic [9:0] ADDR_COUNT_CLEAR   = 10'd12;

  localparam logic [6:0] CFG_NCO_LOW  = 7'd96;
  localparam logic [6:0] CFG_NCO_HIGH = 7'd97;
  localparam logic [6:0] CFG_CONTROL  = 7'd98;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_SECOND,
    STEP_GAIN
  } step_t;

  step_t            step;
  logic             run;
  logic [4:0]       fir_shift;
  logic [31:0]      nco_freq;
  logic [3:0]       irq_status;
  logic [3:0]       irq_enable;
  logic             pending_last;
  logic [31:0]      coef [COEF_COUNT];
  logic [31:0]      coef_wdata;
  logic [3:0][7:0]  frame_errors;

  logic             is_coef;
  logic [5:0]       coef_index;
  logic             is_gain;
  logic             is_shadow;
  logic             blocked;
  logic [31:0]      read_value;

  logic             idle_access;
  logic             setting_write;
  logic             gain_finish;
  logic             cfg_load;
  logic             rdata_clk;
  logic             request_clk;
  logic             cfg_clk;
  logic             nco_clk;
  logic             first_clk;
  logic             count_clk;

  // Decode the access
  assign coef_index = addr[5:0];
  assign is_coef    = (addr[9:6] == 4'b0001) && (coef_index < 6'(COEF_COUNT));
  assign is_gain    = (addr[9:8] == 2'b01);
  assign is_shadow  = (addr == ADDR_CTRL) || (addr == ADDR_COMMIT) || (addr == ADDR_NCO_FREQ) || is_coef;
  assign blocked    = write && is_shadow && commit_pending;

  // Decode the register loads
  assign idle_access   = (step == STEP_IDLE) && access;
  assign setting_write = idle_access && write && !is_gain && !blocked;
  assign gain_finish   = (step != STEP_IDLE) && (step != STEP_SECOND) && gain_done;
  assign cfg_load      = (setting_write && ((addr == ADDR_CTRL) || (addr == ADDR_NCO_FREQ) || is_coef))
                         || (step == STEP_SECOND);

  // Select read data
  always_comb begin
    read_value = '0;
    case (addr)
      ADDR_CTRL:          read_value = {19'd0, fir_shift, 7'd0, run};
      ADDR_COMMIT:        read_value = {31'd0, commit_pending};
      ADDR_NCO_FREQ:      read_value = nco_freq;
      ADDR_GAIN_SHIFT:    read_value = {29'd0, gain_shift};
      ADDR_TILE_FIRST:    read_value = {20'd0, tile_first};
      ADDR_TILE_COUNT:    read_value = {24'd0, tile_count};
      ADDR_IRQ_STATUS:    read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
      ADDR_TILE_SKIPS:    read_value = {16'd0, tile_skips};
      ADDR_TILE_ABANDONS: read_value = {16'd0, tile_abandons};
      ADDR_FRAME_ERRORS:  read_value = frame_errors;
      ADDR_PING_COUNT:    read_value = {24'd0, ping_count};
      default: begin
        if (is_coef) begin
          read_value = coef[coef_index];
        end
      end
    endcase
  end

  // Run each access to completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step            <= STEP_IDLE;
      done            <= 1'b0;
      error           <= 1'b0;
      cfg_write_valid <= 1'b0;
      commit_request  <= 1'b0;
      count_clear     <= 1'b0;
      gain_start      <= 1'b0;
      run             <= 1'b0;
      fir_shift       <= 5'd15;
      gain_shift      <= '0;
      irq_enable      <= '0;
    end else begin
      done            <= 1'b0;
      cfg_write_valid <= 1'b0;
      commit_request  <= 1'b0;
      count_clear     <= 1'b0;
      gain_start      <= 1'b0;

      case (step)
        STEP_IDLE: begin
          if (access) begin
            error <= 1'b0;
            if (is_gain) begin
              gain_start <= 1'b1;
              step       <= STEP_GAIN;
            end else if (blocked) begin
              error <= 1'b1;
              done  <= 1'b1;
            end else if (!write) begin
              done <= 1'b1;
            end else begin
              done <= 1'b1;
              case (addr)
                ADDR_CTRL: begin
                  run             <= wdata[0];
                  fir_shift       <= wdata[12:8];
                  cfg_write_valid <= 1'b1;
                end
                ADDR_COMMIT: begin
                  commit_request <= wdata[0];
                end
                ADDR_NCO_FREQ: begin
                  cfg_write_valid <= 1'b1;
                  done            <= 1'b0;
                  step            <= STEP_SECOND;
                end
                ADDR_GAIN_SHIFT: begin
                  gain_shift <= wdata[2:0];
                end
                ADDR_IRQ_ENABLE: begin
                  irq_enable <= wdata[3:0];
                end
                ADDR_COUNT_CLEAR: begin
                  count_clear <= wdata[0];
                end
                default: begin
                  if (is_coef) begin
                    cfg_write_valid <= 1'b1;
                    done            <= 1'b0;
                    step            <= STEP_SECOND;
                  end
                end
              endcase
            end
          end
        end

        STEP_SECOND: begin
          cfg_write_valid <= 1'b1;
          done            <= 1'b1;
          step            <= STEP_IDLE;
        end

        default: begin
          if (gain_done) begin
            done  <= 1'b1;
            step  <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the read data
  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    ((idle_access || gain_finish) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= idle_access ? read_value : gain_rdata;
    end
  end

  // Check that an access finds the address unchanged since the cycle before, so that the read data loaded at an
  // access saw the address for two cycles. A run may start from any state, and the bridge's state settles by its own
  // logic two cycles later, so the check starts at the third cycle ($past of a constant is 0 before that).
  steady_request : assert property (@(posedge clk) disable iff (!rst_n)
    access && (step == STEP_IDLE) && $past(1'b1, 2) |-> $stable(addr));

  // Hold the gain curve request
  // The word has no reset, so that a sonar reset at the edge of a write can change only the SRAM's enable and write
  // bit, never the address or data that the SRAM may still take.
  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (idle_access && is_gain),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    gain_write <= write;
    gain_index <= addr[7:0];
    gain_wdata <= wdata;
  end

  // Drive the configuration write
  clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    ((cfg_load) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write_addr <= '0;
      cfg_write_data <= '0;
    end else if (step == STEP_SECOND) begin
      cfg_write_addr <= (addr == ADDR_NCO_FREQ) ? CFG_NCO_HIGH : {coef_index, 1'b1};
      cfg_write_data <= wdata[31:16];
    end else if (addr == ADDR_CTRL) begin
      cfg_write_addr <= CFG_CONTROL;
      cfg_write_data <= {3'd0, wdata[12:8], 7'd0, wdata[0]};
    end else if (addr == ADDR_NCO_FREQ) begin
      cfg_write_addr <= CFG_NCO_LOW;
      cfg_write_data <= wdata[15:0];
    end else begin
      cfg_write_addr <= {coef_index, 1'b0};
      cfg_write_data <= wdata[15:0];
    end
  end

  // Check that the second half of a split write finds the request word unchanged. It is taken from the bridge's
  // word, which is held until the access ends. From a random start the access before this step is settled only
  // from the fourth cycle on.
  held_request : assert property (@(posedge clk) disable iff (!rst_n)
    (step == STEP_SECOND) && $past(1'b1, 3) |-> $stable(addr) && $stable(wdata));

  // Store the NCO frequency
  clock_gate u_nco_gate (
    .clk       (clk),
    .enable    ((setting_write && (addr == ADDR_NCO_FREQ)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq <= '0;
    end else begin
      nco_freq <= wdata;
    end
  end

  // Store the tile geometry
  clock_gate u_first_gate (
    .clk       (clk),
    .enable    ((setting_write && (addr == ADDR_TILE_FIRST)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_first <= '0;
    end else begin
      tile_first <= wdata[11:0];
    end
  end

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    ((setting_write && (addr == ADDR_TILE_COUNT)) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_count <= '0;
    end else begin
      tile_count <= wdata[7:0];
    end
  end

  // Store the coefficients, one latch word each
  // Every word latch opens in the first half of the cycle after its write and takes the shared write data register,
  // which holds that write's data then, so a word reads exactly as a register loaded at the same edge. The shared
  // register is reset, since the gates also open in the first cycle after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wdata <= '0;
    end else if (idle_access && write && !commit_pending && is_coef) begin
      coef_wdata <= wdata;
    end
  end

  for (genvar k = 0; k < COEF_COUNT; k++) begin : g_coef
    latch_word #(
      .WIDTH     (32),
      .KIT_CELLS (1'b1)
    ) u_word (
      .clk     (clk),
      .enable  ((idle_access && write && !commit_pending && is_coef && (coef_index == 6'(k))) || !rst_n),
      .scan_en (scan_en),
      .reset_n (rst_n),
      .d       (coef_wdata),
      .q       (coef[k])
    );
  end

  // Collect interrupt causes, set ahead of clear
  // APPLIED (bit 3) is set in the cycle in which PENDING reads 0 after reading 1 in the cycle before, that is once
  // all four slices have applied a committed update. The reset clears PENDING and its copy together, so no reset
  // sets it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status   <= '0;
      irq_level    <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if ((step == STEP_IDLE) && access && write && (addr == ADDR_IRQ_STATUS) && wdata[b]) begin
          irq_status[b] <= 1'b0;
        end
      end
      if (skip_event) begin
        irq_status[0] <= 1'b1;
      end
      if (abandon_event) begin
        irq_status[1] <= 1'b1;
      end
      if (|frame_error) begin
        irq_status[2] <= 1'b1;
      end
      if (pending_last && !commit_pending) begin
        irq_status[3] <= 1'b1;
      end
      pending_last <= commit_pending;
      irq_level    <= |(irq_status & irq_enable);
    end
  end

  // Count frame errors per slice
  for (genvar s = 0; s < 4; s++) begin : g_frame_errors
    logic       error_clk;
    logic [7:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((count_clear || (frame_error[s] && !(&stored))) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (count_clear) begin
        stored <= '0;
      end else begin
        stored <= stored + 8'd1;
      end
    end

    assign frame_errors[s] = stored;
  end

endmodule
