// Bus clock-domain bridge

module cdc_bridge (
  // Fabric half
  input  logic        fabric_clk,
  input  logic        scan_en,
  input  logic        fabric_rst_n,
  input  logic        fabric_start,
  input  logic        fabric_write,
  input  logic [9:0]  fabric_addr,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_ready,
  output logic        fabric_idle,
  output logic        fabric_sonar_up,
  output logic        fabric_done,
  output logic        fabric_error,
  output logic [31:0] fabric_rdata,

  // Sonar half
  input  logic        sonar_clk,
  input  logic        sonar_rst_n,
  input  logic        sonar_bus_rst_n,
  input  logic        sonar_written,
  output logic        sonar_access,
  output logic        sonar_write,
  output logic [9:0]  sonar_addr,
  output logic [31:0] sonar_wdata,
  input  logic        sonar_done,
  input  logic        sonar_error,
  input  logic [31:0] sonar_rdata
);

  // After the fabric half leaves reset, its view of the sonar reset needs this
  // many cycles to settle before a request may be judged.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack_seen;
  logic        sonar_alive;
  logic [2:0]  sonar_age;
  logic [2:0]  settle;
  logic        abort;
  logic        aborting;
  logic [1:0]  abort_wait;
  logic        written_seen;
  logic        written_before;
  logic        written_toggle;

  logic        request_seen;
  logic        fabric_alive;
  logic        acknowledge;
  logic        busy;
  logic        word_loaded;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        request_clk;
  logic        rdata_clk;
  logic        word_clk;
  logic        response_clk;

  // Synchronize the handshake and each side's reset state
  sync_2ff u_sync_ack (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (acknowledge),
    .q    (ack_seen)
  );

  sync_2ff u_sync_sonar_reset (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (sonar_rst_n),
    .q    (sonar_alive)
  );

  sync_2ff u_sync_written (
    .clk  (fabric_clk),
    .rst_n(fabric_rst_n),
    .d    (written_toggle),
    .q    (written_seen)
  );

  sync_2ff u_sync_request (
    .clk  (sonar_clk),
    .rst_n(sonar_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  sync_2ff u_sync_fabric_reset (
    .clk  (sonar_clk),
    .rst_n(sonar_rst_n),
    .d    (fabric_rst_n),
    .q    (fabric_alive)
  );

  // Wait for the reset views to settle
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      settle       <= '0;
      fabric_ready <= 1'b0;
    end else begin
      if (settle != SETTLE_CYCLES) begin
        settle <= settle + 3'd1;
      end
      fabric_ready <= (settle == SETTLE_CYCLES);
    end
  end

  // Refuse requests until the sonar side has been out of reset long enough
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      sonar_age <= '0;
    end else if (!sonar_alive) begin
      sonar_age <= '0;
    end else begin
      sonar_age <= {sonar_age[1:0], 1'b1};
    end
  end

  assign fabric_sonar_up = sonar_age[2];
  assign fabric_idle     = !request && !ack_seen;

  // Raise the request, drop it on acknowledge or sonar reset
  assign abort = request && !sonar_alive;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request        <= 1'b0;
      aborting       <= 1'b0;
      abort_wait     <= '0;
      written_before <= 1'b0;
      fabric_done    <= 1'b0;
      fabric_error   <= 1'b0;
    end else begin
      fabric_done <= 1'b0;
      if (fabric_start) begin
        request        <= 1'b1;
        written_before <= written_seen;
      end else if (aborting) begin
        abort_wait <= abort_wait + 2'd1;
        if (&abort_wait) begin
          aborting     <= 1'b0;
          fabric_done  <= 1'b1;
          fabric_error <= (written_seen == written_before);
        end
      end else if (abort) begin
        request    <= 1'b0;
        aborting   <= 1'b1;
        abort_wait <= '0;
      end else if (request && ack_seen) begin
        request      <= 1'b0;
        fabric_done  <= 1'b1;
        fabric_error <= response_error;
      end
    end
  end

  // Hold the request word for the sonar half
  // The word loads only at a start, never in reset, because the sonar half may still copy it in the two cycles
  // before it sees the bus reset.
  clock_gate u_request_gate (
    .clk       (fabric_clk),
    .enable    (fabric_start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr  <= fabric_addr;
    request_write <= fabric_write;
    request_wdata <= fabric_wdata;
  end

  // Sample the response once the acknowledge is seen
  clock_gate u_rdata_gate (
    .clk       (fabric_clk),
    .enable    ((request && ack_seen) || !fabric_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    fabric_rdata <= response_rdata;
  end

  // Take a request in the sonar domain
  // The access starts one cycle after the word is copied, so that the register file's decode and read selection,
  // which cross the logic channel, have two cycles from the copied word (the constraints rely on this).
  always_ff @(posedge sonar_clk or negedge sonar_rst_n) begin
    if (!sonar_rst_n) begin
      sonar_access <= 1'b0;
      word_loaded  <= 1'b0;
      busy         <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      sonar_access <= word_loaded;
      word_loaded  <= 1'b0;
      if (request_seen && !acknowledge && !busy && fabric_alive) begin
        word_loaded <= 1'b1;
        busy        <= 1'b1;
      end else if (busy && sonar_done) begin
        busy        <= 1'b0;
        acknowledge <= 1'b1;
      end else if (!request_seen && !busy) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Copy the request word
  clock_gate u_word_gate (
    .clk       (sonar_clk),
    .enable    ((request_seen && !acknowledge && !busy) || !sonar_rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    sonar_addr  <= request_addr;
    sonar_write <= request_write;
    sonar_wdata <= request_wdata;
  end

  // Toggle at each gain write that reaches the macro. The bit takes the bus
  // reset, not the sonar reset, so that an access cut off by a sonar reset
  // ends OKAY exactly when its write was performed.
  always_ff @(posedge sonar_clk or negedge sonar_bus_rst_n) begin
    if (!sonar_bus_rst_n) begin
      written_toggle <= 1'b0;
    end else if (sonar_written) begin
      written_toggle <= !written_toggle;
    end
  end

  // Keep the response through a sonar reset, because an acknowledge already on
  // its way may still be sampled. It loads only at the end of an access, since
  // the register file reads 0 in reset.
  clock_gate u_response_gate (
    .clk       (sonar_clk),
    .enable    (busy && sonar_done),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= sonar_error;
    response_rdata <= sonar_rdata;
  end

  // Check that each word changes only at its own handshake, in reset too, since the other domain may read it then
  // The checks start at the third cycle of their clock ($past of a constant is 0 before that).
  request_held : assert property (@(posedge fabric_clk)
    $past(1'b1, 2) && $changed({request_addr, request_write, request_wdata}) |-> $past(fabric_start));
  response_held : assert property (@(posedge sonar_clk)
    $past(1'b1, 2) && $changed({response_rdata, response_error}) |-> $past(busy && sonar_done));

endmodule
