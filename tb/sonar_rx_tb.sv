// Sonar receive testbench

module sonar_rx_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sonar_model_pkg::*;

  // Register map
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] COMMIT        = 12'h004;
  localparam logic [11:0] NCO_FREQ      = 12'h008;
  localparam logic [11:0] GAIN_SHIFT    = 12'h00C;
  localparam logic [11:0] TILE_FIRST    = 12'h010;
  localparam logic [11:0] TILE_COUNT    = 12'h014;
  localparam logic [11:0] IRQ_STATUS    = 12'h018;
  localparam logic [11:0] IRQ_ENABLE    = 12'h01C;
  localparam logic [11:0] TILE_SKIPS    = 12'h020;
  localparam logic [11:0] TILE_ABANDONS = 12'h024;
  localparam logic [11:0] FRAME_ERRORS  = 12'h028;
  localparam logic [11:0] PING_COUNT    = 12'h02C;
  localparam logic [11:0] COUNT_CLEAR   = 12'h030;
  localparam logic [11:0] COEF_BASE     = 12'h100;
  localparam logic [11:0] GAIN_BASE     = 12'h400;

  localparam int FRAME_CYCLES = 130;
  localparam int TILE_BEATS = 2048;

  // Frame layouts
  localparam int FIXED = 0;
  localparam int EARLIEST = 1;
  localparam int LATEST = 2;
  localparam int SPREAD = 3;
  localparam int ALTERNATE = 4;

  // Ports
  logic         sonar_clk;
  logic         fabric_clk;
  logic         sonar_rst_n;
  logic         ahb_hresetn;
  logic [3:0]   elem_valid;
  logic [15:0]  elem_data [4];
  logic [63:0]  video_tdata;
  logic         video_tvalid;
  logic         video_tready;
  logic         video_tlast;
  logic [15:0]  video_tuser;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         fabric_irq;
  logic [127:0] pt_in_data;
  logic [15:0]  pt_in_side;
  logic         pt_in_valid;
  logic [127:0] pt_out_data;
  logic [15:0]  pt_out_side;
  logic         pt_out_valid;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  sonar_rx dut (
    .sonar_clk     (sonar_clk),
    .fabric_clk    (fabric_clk),
    .sonar_rst_n   (sonar_rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .elem0_valid   (elem_valid[0]),
    .elem0_data    (elem_data[0]),
    .elem1_valid   (elem_valid[1]),
    .elem1_data    (elem_data[1]),
    .elem2_valid   (elem_valid[2]),
    .elem2_data    (elem_data[2]),
    .elem3_valid   (elem_valid[3]),
    .elem3_data    (elem_data[3]),
    .video_tdata   (video_tdata),
    .video_tvalid  (video_tvalid),
    .video_tready  (video_tready),
    .video_tlast   (video_tlast),
    .video_tuser   (video_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .fabric_irq    (fabric_irq),
    .pt_in_data    (pt_in_data),
    .pt_in_side    (pt_in_side),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_side   (pt_out_side),
    .pt_out_valid  (pt_out_valid),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state
  string test_name;
  int mac_lanes;
  int seed;
  sonar_model model;
  int misses;
  longint cycle;

  int shown_misses;

  function automatic void miss(string text);
    misses++;
    shown_misses++;
    if (shown_misses <= 20) $display("MISS at %0.3f ns: %s", $realtime, text);
    if (shown_misses == 21) $display("further misses not printed");
  endfunction

  function automatic void note(string text);
    $display("[%0.1f us] %s: %s", $realtime / 1000.0, test_name, text);
  endfunction

  // Clocks
  real sonar_half;

  initial begin
    real period;
    period = 7.692;
    void'($value$plusargs("period_ns=%f", period));
    sonar_half = period / 2.0;
    sonar_clk = 0;
    forever #(sonar_half) sonar_clk = ~sonar_clk;
  end

  // Start the bus clock off the data path edges to keep the domains apart
  initial begin
    fabric_clk = 0;
    #3.1;
    forever #10 fabric_clk = ~fabric_clk;
  end

  // Edge times in ps, to place a bus access in a chosen data path cycle
  longint sonar_edge_ps;
  longint sonar_period_ps;
  longint fabric_edge_ps;
  longint fabric_edges;
  longint address_ps;

  // Take $realtime through a variable, since Verilator drops its fraction in this return expression
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Reset tracking
  bit sonar_ready;
  bit sonar_was_reset;
  bit fabric_ready;
  bit fabric_was_reset;
  int sonar_high_edges;
  int sonar_low_edges;
  int fabric_low_edges;

  // Element stream schedule
  typedef struct {
    longint cycle;
    logic [15:0] word;
  } word_event_t;

  word_event_t schedule [4][$];
  longint plan_slot;
  longint planned_marks [$];
  longint planned_last_marks [$];
  int skew [4];
  int fixed_offset;
  int layout_count;
  int extreme_percent;

  // First of four frames of a ping in which every sample is -8192; -1 for none
  int pinned_frame = -1;

  // Received video tiles
  class received_tile;
    int ping_mod;
    int number;
    logic [63:0] data [TILE_BEATS];
  endclass

  received_tile receiving;
  int receive_beats;
  received_tile received [$];
  realtime tile_end_times [$];
  int tiles_checked;
  longint checked_keys [$];
  int tiles_undefined;
  longint last_tile_key;

  // Model input queue, held while a commit is being placed
  localparam int EVENT_WORD = 0;
  localparam int EVENT_GAIN = 1;
  localparam int EVENT_GAIN_SHIFT = 2;
  localparam int EVENT_TILE_FIRST = 3;
  localparam int EVENT_TILE_COUNT = 4;

  typedef struct {
    int kind;
    int index;
    logic [31:0] value;
    longint cycle;
  } model_event_t;

  model_event_t model_queue [$];
  bit model_hold;

  // Marks seen at the inputs
  int raw_marks [4];
  longint first_mark_cycle [int];
  longint last_mark_cycle [int];

  function automatic int raw_ping();
    int count = 0;
    foreach (raw_marks[s]) if (raw_marks[s] > count) count = raw_marks[s];
    return count;
  endfunction

  function automatic void drain_model();
    model_event_t item;
    while (!model_hold && model_queue.size() > 0) begin
      item = model_queue.pop_front();
      case (item.kind)
        EVENT_WORD:       model.push_word(item.index, item.value[15:0], item.cycle);
        EVENT_GAIN:       model.gain[item.index] = item.value;
        EVENT_GAIN_SHIFT: model.gain_shift = int'(item.value[2:0]);
        EVENT_TILE_FIRST: model.tile_first = int'(item.value[11:0]);
        EVENT_TILE_COUNT: model.tile_count = int'(item.value[7:0]);
        default: ;
      endcase
    end
  endfunction

  function automatic void queue_model(int kind, int index, logic [31:0] value);
    model_event_t item;
    item.kind = kind;
    item.index = index;
    item.value = value;
    item.cycle = cycle;
    model_queue.push_back(item);
    drain_model();
  endfunction

  function automatic void reset_model();
    check_received(0);
    received.delete();
    last_tile_key = -1;
    model_queue.delete();
    model_hold = 0;
    model.reset();
    foreach (raw_marks[s]) raw_marks[s] = 0;
    first_mark_cycle.delete();
    last_mark_cycle.delete();
  endfunction

  // Sonar clock: stimulus, model feed, video and pass-through checks
  logic [144:0] pt_history [2];
  int pt_edges;
  logic [63:0] held_tdata;
  logic [15:0] held_tuser;
  logic held_tlast;
  bit held_pending;
  bit rst_since_edge;
  bit random_ready;
  int ready_percent;

  always @(negedge sonar_rst_n) rst_since_edge = 1;

  always @(posedge sonar_clk) begin
    cycle++;
    sonar_period_ps = now_ps() - sonar_edge_ps;
    sonar_edge_ps = now_ps();

    // Track the data path reset
    if (!sonar_rst_n) begin
      sonar_low_edges++;
      if (sonar_low_edges == 1) begin
        reset_model();
        receiving = null;
      end
      sonar_was_reset = 1;
      sonar_high_edges = 0;
      sonar_ready = 0;
    end else begin
      sonar_low_edges = 0;
      sonar_high_edges++;
      if (sonar_high_edges == 4 && sonar_was_reset) sonar_ready = 1;
    end

    // Feed accepted words to the model
    for (int s = 0; s < 4; s++) begin
      if (sonar_ready && elem_valid[s] === 1'b1) begin
        if (elem_data[s][15] && elem_data[s][14]) begin
          raw_marks[s]++;
          if (!first_mark_cycle.exists(raw_marks[s])) first_mark_cycle[raw_marks[s]] = cycle;
          if (raw_marks[0] >= raw_marks[s] && raw_marks[1] >= raw_marks[s] &&
              raw_marks[2] >= raw_marks[s] && raw_marks[3] >= raw_marks[s])
            last_mark_cycle[raw_marks[s]] = cycle;
        end
        queue_model(EVENT_WORD, s, {16'h0, elem_data[s]});
      end
    end

    // Pass-through, two edges late in every cycle
    if (pt_edges >= 2 && {pt_out_valid, pt_out_side, pt_out_data} !== pt_history[1])
      miss($sformatf("pass-through: expected %h, got %h", pt_history[1],
                     {pt_out_valid, pt_out_side, pt_out_data}));
    pt_history[1] = pt_history[0];
    pt_history[0] = {pt_in_valid, pt_in_side, pt_in_data};
    if (pt_edges < 2) pt_edges++;

    // Video valid falls once the reset is seen
    if (sonar_low_edges >= 2 && video_tvalid !== 1'b0)
      miss("video_tvalid not low during sonar_rst_n");

    // AXI4-Stream: a stalled beat holds
    if (sonar_ready && held_pending && !rst_since_edge) begin
      if (video_tvalid !== 1'b1)
        miss("video_tvalid fell before video_tready");
      else if (video_tdata !== held_tdata || video_tuser !== held_tuser || video_tlast !== held_tlast)
        miss($sformatf("stalled beat changed: tdata %h -> %h, tuser %h -> %h",
                       held_tdata, video_tdata, held_tuser, video_tuser));
    end
    held_pending = sonar_ready && video_tvalid === 1'b1 && video_tready === 1'b0;
    held_tdata = video_tdata;
    held_tuser = video_tuser;
    held_tlast = video_tlast;
    rst_since_edge = !sonar_rst_n;

    // Collect video beats
    if (sonar_ready && video_tvalid === 1'b1 && video_tready === 1'b1) take_beat();

    // Drive element streams
    for (int s = 0; s < 4; s++) begin
      if (schedule[s].size() > 0 && schedule[s][0].cycle <= cycle) begin
        if (schedule[s][0].cycle < cycle) miss($sformatf("stream %0d stimulus late", s));
        elem_valid[s] <= 1'b1;
        elem_data[s] <= schedule[s][0].word;
        void'(schedule[s].pop_front());
      end else begin
        elem_valid[s] <= 1'b0;
        elem_data[s] <= 16'($urandom);
      end
    end

    // Drive the pass-through and video_tready
    pt_in_data <= {$urandom, $urandom, $urandom, $urandom};
    pt_in_side <= 16'($urandom);
    pt_in_valid <= 1'($urandom);
    if (random_ready) video_tready <= ($urandom % 100) < ready_percent;

    if (cycle % 512 == 0) check_received(0);
  end

  function automatic void take_beat();
    int beat;
    if (video_tuser[0]) begin
      if (receiving != null)
        miss($sformatf("tile %0d of ping %0d cut short after %0d beats",
                       receiving.number, receiving.ping_mod, receive_beats));
      receiving = new();
      receiving.ping_mod = int'(video_tuser[15:8]);
      receiving.number = int'(video_tuser[7:1]);
      receive_beats = 0;
    end else if (receiving == null) begin
      miss($sformatf("video beat outside a tile, tuser %h", video_tuser));
      return;
    end

    beat = receive_beats;
    if (video_tuser[15:8] !== 8'(receiving.ping_mod) || video_tuser[7:1] !== 7'(receiving.number))
      miss($sformatf("tuser %h changed within tile at beat %0d", video_tuser, beat));
    if (video_tlast !== (beat % 16 == 15))
      miss($sformatf("video_tlast %b at beat %0d", video_tlast, beat));
    receiving.data[beat] = video_tdata;
    receive_beats++;

    if (receive_beats == TILE_BEATS) begin
      received.push_back(receiving);
      tile_end_times.push_back($realtime);
      receiving = null;
    end
  endfunction

  // Compare received tiles with the model; at the end every one must resolve
  function automatic void check_received(bit final_check);
    received_tile rx;
    tile_model expected;
    longint key;
    int wrong;

    while (received.size() > 0) begin
      rx = received[0];
      expected = model.find(rx.ping_mod, rx.number);

      if (expected != null && model.ping_undefined(expected.ping)) begin
        tiles_undefined++;
        model.tiles.delete(longint'(expected.ping) * 256 + expected.number);
        void'(received.pop_front());
        continue;
      end

      if (expected == null && model.ping_undefined_mod(rx.ping_mod)) begin
        tiles_undefined++;
        void'(received.pop_front());
        continue;
      end

      if (expected == null || !expected.complete) begin
        if (!final_check) break;
        miss($sformatf("tile %0d of ping %0d sent but not complete in the model",
                       rx.number, rx.ping_mod));
        void'(received.pop_front());
        continue;
      end

      key = longint'(expected.ping) * 256 + expected.number;
      if (key <= last_tile_key)
        miss($sformatf("tile %0d of ping %0d out of order", rx.number, rx.ping_mod));
      last_tile_key = key;

      wrong = 0;
      for (int beam = 0; beam < BEAMS; beam++) begin
        for (int j = 0; j < 16; j++) begin
          if (rx.data[beam * 16 + j] !== expected.beat(beam, j)) begin
            if (wrong == 0)
              miss($sformatf("tile %0d of ping %0d beam %0d beat %0d: expected %h, got %h",
                             rx.number, rx.ping_mod, beam, j, expected.beat(beam, j),
                             rx.data[beam * 16 + j]));
            wrong++;
          end
        end
      end
      if (wrong > 0) $display("  %0d of %0d beats differ in that tile", wrong, TILE_BEATS);

      tiles_checked++;
      checked_keys.push_back(key);
      model.tiles.delete(key);
      void'(received.pop_front());
    end
  endfunction

  function automatic void expect_tile(int ping, int number);
    longint key;
    key = longint'(ping) * 256 + number;
    foreach (checked_keys[i]) if (checked_keys[i] == key) return;
    miss($sformatf("tile %0d of ping %0d not received", number, ping));
  endfunction

  // Complete model tiles that were never sent
  function automatic int unsent_tiles();
    int count = 0;
    foreach (model.tiles[key])
      if (model.tiles[key].complete && !model.ping_undefined(model.tiles[key].ping)) count++;
    return count;
  endfunction

  // Bus clock: AHB-Lite response rules
  logic prev_readyout;
  logic prev_resp;
  bit prev_idle;
  bit prev_reset;

  always @(posedge fabric_clk) begin
    fabric_edges++;
    fabric_edge_ps = now_ps();

    if (!ahb_hresetn) begin
      fabric_low_edges++;
      fabric_ready = 0;
      fabric_was_reset = 1;
    end else begin
      fabric_low_edges = 0;
      fabric_ready = fabric_was_reset;
    end

    if (fabric_low_edges >= 2) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        miss($sformatf("AHB outputs during reset: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (fabric_irq !== 1'b0) miss("fabric_irq high during ahb_hresetn");
    end

    if (fabric_ready && !prev_reset && ahb_hresetn) begin
      if (prev_resp === 1'b1 && prev_readyout === 1'b0 && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        miss("ERROR response not two cycles");
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(prev_resp === 1'b1 && prev_readyout === 1'b0))
        miss("ERROR response without its first cycle");
      if (prev_idle && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0))
        miss("idle transfer without a zero-wait OKAY");
      if (ahb_hreadyout === 1'bx || ahb_hresp === 1'bx) miss("AHB response unknown");
    end

    prev_readyout = ahb_hreadyout;
    prev_resp = ahb_hresp;
    prev_idle = ahb_hready === 1'b1 && (!ahb_hsel || !ahb_htrans[1]);
    prev_reset = !ahb_hresetn;
  end

  // AHB master
  bit ahb_abandoned;
  event address_taken;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            input bit aligned = 0);
    int waits;

    if (!aligned) begin
      @(posedge fabric_clk);
      #1;
    end
    ahb_abandoned = 0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;

    // Address phase
    do @(posedge fabric_clk); while (ahb_hready !== 1'b1 && ahb_hresetn);
    address_ps = now_ps();
    -> address_taken;
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'($urandom);

    // Data phase
    waits = 0;
    do begin
      @(posedge fabric_clk);
      waits++;
      if (!ahb_hresetn) ahb_abandoned = 1;
    end while (ahb_hready !== 1'b1 && !ahb_abandoned && waits < 400);
    if (waits >= 400) miss($sformatf("AHB access to %h never ended", address));

    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
  endtask

  // Two transfers back to back: the second address phase lies in the first one's last data cycle
  task automatic ahb_pair(input bit write [2], input logic [11:0] address [2], input logic [31:0] wdata [2],
                          output logic [31:0] rdata [2], output bit error [2]);
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_haddr = address[0];
    ahb_hwrite = write[0];
    do @(posedge fabric_clk); while (ahb_hready !== 1'b1);

    for (int n = 0; n < 2; n++) begin
      #1;
      ahb_hwdata = write[n] ? wdata[n] : 32'($urandom);
      if (n == 0) begin
        ahb_haddr = address[1];
        ahb_hwrite = write[1];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      for (int waits = 0; waits < 400; waits++) begin
        @(posedge fabric_clk);
        if (ahb_hready === 1'b1) break;
      end
      error[n] = ahb_hresp === 1'b1;
      rdata[n] = ahb_hrdata;
      if (ahb_hready !== 1'b1) miss($sformatf("AHB access to %h never ended", address[n]));
    end
  endtask

  // Check both transfers of a pair; a read expects its value
  task automatic expect_pair(input bit write [2], input logic [11:0] address [2], input logic [31:0] value [2]);
    logic [31:0] rdata [2];
    bit error [2];
    ahb_pair(write, address, value, rdata, error);
    for (int n = 0; n < 2; n++) begin
      if (error[n]) miss($sformatf("transfer %0d of a pair, %h, got ERROR", n, address[n]));
      else if (!write[n] && rdata[n] !== value[n])
        miss($sformatf("transfer %0d of a pair, read of %h: expected %h, got %h", n, address[n], value[n], rdata[n]));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1, address, data, 3'd2, unused, error);
    if (error || ahb_abandoned) miss($sformatf("write %h to %h got ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(0, address, 32'h0, 3'd2, data, error);
    if (error || ahb_abandoned) miss($sformatf("read of %h got ERROR", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      miss($sformatf("register %h: expected %h, got %h", address, expected & mask, data & mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit error;
    ahb_access(write, address, data, size, unused, error);
    if (!error) miss($sformatf("%s of %h with size %0d got OKAY, expected ERROR",
                               write ? "write" : "read", address, size));
  endtask

  // Write COMMIT while the model holds a commit pending, which must get ERROR
  task automatic refused_commit();
    if (model.request_commit()) miss("model accepts a commit expected to be refused");
    expect_error(1, COMMIT, 32'h1);
  endtask

  // Compare the interrupt registers and, once settled, fabric_irq with the model
  task automatic expect_irq(string when);
    expect_read(IRQ_STATUS, model.irq_status_word());
    expect_read(IRQ_ENABLE, model.irq_enable_word());
    wait_cycles(20);
    if (fabric_irq !== model.irq_line())
      miss($sformatf("fabric_irq %b %s, IRQ_STATUS %h and IRQ_ENABLE %h in the model", fabric_irq, when,
                     model.irq_status_word(), model.irq_enable_word()));
  endtask

  task automatic write_irq_status(logic [31:0] value);
    ahb_write(IRQ_STATUS, value);
    model.write_irq_status(value);
  endtask

  task automatic write_irq_enable(logic [31:0] value);
    ahb_write(IRQ_ENABLE, value);
    model.write_irq_enable(value);
  endtask

  // Register writes mirrored into the model
  task automatic write_gain(int entry, logic [31:0] value);
    ahb_write(GAIN_BASE + 12'(4 * entry), value);
    queue_model(EVENT_GAIN, entry, value);
  endtask

  task automatic write_geometry(int first, int count, int shift);
    ahb_write(TILE_FIRST, 32'(first));
    ahb_write(TILE_COUNT, 32'(count));
    ahb_write(GAIN_SHIFT, 32'(shift));
    queue_model(EVENT_TILE_FIRST, 0, 32'(first));
    queue_model(EVENT_TILE_COUNT, 0, 32'(count));
    queue_model(EVENT_GAIN_SHIFT, 0, 32'(shift));
  endtask

  task automatic write_ctrl(bit run, int shift);
    logic [31:0] value;
    value = {19'h0, 5'(shift), 7'h0, run};
    ahb_write(CTRL, value);
    model.write_ctrl(value);
  endtask

  task automatic write_frequency(logic [31:0] value);
    ahb_write(NCO_FREQ, value);
    model.write_frequency(value);
  endtask

  task automatic write_coef(int k, logic [31:0] value);
    ahb_write(COEF_BASE + 12'(4 * k), value);
    model.write_coef(k, value);
  endtask

  // Load a gain curve of moderate values with some left shifts
  task automatic load_gain(int first, int last);
    logic [31:0] value;
    for (int j = first; j <= last; j++) begin
      value = (32'($urandom_range(4095, 0)) << 20) | (32'($urandom_range(1, 0)) << 16) |
              32'($urandom_range(40000, 12000));
      write_gain(j, value);
    end
  endtask

  // Load random taps scaled to keep most outputs in range; taps from count on are zero, and taps from
  // written on are left as they are
  task automatic load_taps(int scale, int count = MAX_TAPS, int written = MAX_TAPS);
    logic [15:0] re, im;
    for (int k = 0; k < written; k++) begin
      re = 16'($signed($urandom_range(2 * scale, 0)) - scale);
      im = 16'($signed($urandom_range(2 * scale, 0)) - scale);
      if (k >= count) {im, re} = '0;
      write_coef(k, {im, re});
    end
  endtask

  // Stimulus planning
  function automatic longint add_frame(int s, longint slot, int layout, bit mark, int count,
                                      bit pinned = 0);
    int offset;
    int position;
    int needed;
    longint first;
    logic [15:0] word;
    word_event_t item;

    case (layout)
      EARLIEST: offset = 0;
      LATEST:   offset = FRAME_CYCLES - count;
      SPREAD:   offset = 0;
      default:  offset = fixed_offset;
    endcase

    needed = count;
    position = offset;
    for (int i = 0; i < count; i++) begin
      if (layout == SPREAD) begin
        while ($urandom_range(FRAME_CYCLES - position - 1, 0) >= needed) position++;
      end
      if ($urandom_range(99, 0) < extreme_percent) word[13:0] = $urandom_range(1, 0) ? 14'h2000 : 14'h1FFF;
      else word[13:0] = 14'($urandom);
      if (pinned) word[13:0] = 14'h2000;
      word[15] = (i == 0);
      word[14] = (i == 0) ? mark : 1'($urandom);
      item.cycle = slot + position;
      item.word = word;
      schedule[s].push_back(item);
      if (i == 0) first = item.cycle;
      position++;
      needed--;
    end
    return first;
  endfunction

  function automatic void start_plan();
    if (plan_slot < cycle + 40) plan_slot = cycle + 40;
  endfunction

  // Plan frames on all streams; short_frame[s] and long_frame[s] pick a frame of short_words or long_words
  function automatic void plan_ping(int frames, int layout, int short_frame [4] = '{-1, -1, -1, -1},
                                    int long_frame [4] = '{-1, -1, -1, -1}, bit mark = 1,
                                    int short_words = 30, int long_words = 33);
    int count;
    int this_layout;
    longint first;
    longint earliest;
    longint latest;
    start_plan();
    for (int f = 0; f < frames; f++) begin
      this_layout = layout;
      if (layout == ALTERNATE) this_layout = (layout_count % 2 == 0) ? LATEST : EARLIEST;
      earliest = -1;
      latest = -1;
      for (int s = 0; s < 4; s++) begin
        count = 32;
        if (f == short_frame[s]) count = short_words;
        if (f == long_frame[s]) count = long_words;
        first = add_frame(s, plan_slot + skew[s], this_layout, mark && f == 0, count,
                          pinned_frame >= 0 && f >= pinned_frame && f < pinned_frame + 4);
        if (earliest < 0 || first < earliest) earliest = first;
        if (first > latest) latest = first;
      end
      if (mark && f == 0) begin
        planned_marks.push_back(earliest);
        planned_last_marks.push_back(latest);
      end
      layout_count++;
      plan_slot += FRAME_CYCLES;
    end
  endfunction

  function automatic longint plan_end();
    longint last = 0;
    foreach (schedule[s])
      if (schedule[s].size() > 0 && schedule[s][$].cycle > last) last = schedule[s][$].cycle;
    return last;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge sonar_clk);
  endtask

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  task automatic wait_stream();
    while (schedule[0].size() > 0 || schedule[1].size() > 0 ||
           schedule[2].size() > 0 || schedule[3].size() > 0)
      @(posedge sonar_clk);
  endtask

  // Wait for every slice to see the mark of a ping
  task automatic wait_round(int ping);
    while (raw_marks[0] < ping || raw_marks[1] < ping || raw_marks[2] < ping || raw_marks[3] < ping)
      @(posedge sonar_clk);
    wait_cycles(40);
  endtask

  task automatic wait_mark(int ping);
    while (raw_ping() < ping) @(posedge sonar_clk);
  endtask

  // Wait until a tile is part way out of the video port
  task automatic wait_video(int beats);
    for (int count = 0; count < 300000; count++) begin
      if (video_tvalid === 1'b1 && receiving != null && receive_beats > beats) break;
      @(posedge sonar_clk);
    end
    if (receiving == null) miss("no tile on the video port");
  endtask

  // Wait until the video port has sent every tile the model completed, but for the given number that the
  // writer skipped
  task automatic drain_video(int timeout_us = 200, int skipped = 0);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    wait_cycles(700);
    while ($realtime < limit) begin
      check_received(0);
      if (unsent_tiles() <= skipped && receiving == null && received.size() == 0) break;
      wait_cycles(64);
    end
    check_received(1);
  endtask

  // Commits
  settings_t commit_snapshot;
  longint commit_start;
  longint commit_end;
  int commit_ping;
  int commit_rounds;

  // Hold the model before the write, since the commit may land on a mark already queued
  task automatic request_commit();
    model_hold = 1;
    commit_snapshot = model.shadow.copy();
    commit_start = cycle;
    if (!model.request_commit()) miss("commit requested while the model holds one pending");
    ahb_write(COMMIT, 32'h1);
    commit_end = cycle;
    commit_ping = raw_ping();
  endtask

  // Find the ping of a commit from the time PENDING clears, then release the model
  task automatic await_commit(output int target, input int expected = -1);
    logic [31:0] value;
    longint clear_cycle;
    bit clear;
    int rounds;
    int near_round;
    int polls;

    clear = 0;
    for (polls = 0; polls < 3000 && !clear; polls++) begin
      wait_cycles(100);
      ahb_read(COMMIT, value);
      clear = value[0] == 1'b0;
    end
    clear_cycle = cycle;

    target = 0;
    foreach (first_mark_cycle[p]) if (first_mark_cycle[p] + 390 <= clear_cycle) target = p;

    // A request is served by the next round of four marks and applies at the ping after it
    rounds = 0;
    near_round = 0;
    foreach (last_mark_cycle[p]) begin
      if (last_mark_cycle[p] + 40 < commit_start) rounds = p;
      else if (last_mark_cycle[p] <= commit_end) near_round = p;
    end

    if (!clear) begin
      miss("COMMIT.PENDING never cleared");
      target = (expected >= 0) ? expected : rounds + 2;
    end else if (expected >= 0 && target != expected) begin
      miss($sformatf("commit requested in ping %0d applied at ping %0d, expected ping %0d",
                     commit_ping, target, expected));
      target = expected;
    end else if (near_round == 0 && target != rounds + 2) begin
      miss($sformatf("commit requested after round %0d applied at ping %0d, expected ping %0d",
                     rounds, target, rounds + 2));
    end else if (near_round > 0 && target != near_round + 1 && target != near_round + 2) begin
      miss($sformatf("commit at the last mark of ping %0d applied at ping %0d", near_round, target));
    end

    note($sformatf("commit requested in ping %0d applies at ping %0d", commit_ping, target));
    if (clear) model.commit_applied();
    model.commit(target, commit_snapshot);
    model_hold = 0;
    drain_model();
  endtask

  task automatic commit_now(int expected = -1);
    int target;
    request_commit();
    await_commit(target, expected);
  endtask

  // Resets
  task automatic reset_both(realtime sonar_ns = 200.0, int fabric_cycles = 8);
    fork
      begin
        sonar_rst_n = 1'b0;
        #(sonar_ns);
        @(posedge sonar_clk);
        #1;
        sonar_rst_n = 1'b1;
      end
      begin
        @(posedge fabric_clk);
        #1;
        ahb_hresetn = 1'b0;
        repeat (fabric_cycles) @(posedge fabric_clk);
        #1;
        ahb_hresetn = 1'b1;
      end
    join

    // Stay clear of the ERROR window after the data path reset
    repeat (8) @(posedge fabric_clk);
  endtask

  // Common set-up: a run of processed pings after one warm-up ping
  task automatic set_up(int first, int count, int gain_shift, int fir_shift, int tap_scale,
                        int written_taps = MAX_TAPS, bit gain_curve = 1);
    int last_entry;
    last_entry = (first + 32 * count) >> gain_shift;
    if (last_entry > 255) last_entry = 255;
    if (gain_curve) load_gain(0, last_entry);
    load_taps(tap_scale, MAX_TAPS, written_taps);
    write_frequency($urandom);
    write_ctrl(1, fir_shift);
    write_geometry(first, count, gain_shift);
  endtask

  task automatic warm_up(int layout, int frames = 10);
    plan_ping(frames, layout);
  endtask

  // Ping 1 only serves the first commit, and two frames are enough for its round
  localparam int ROUND_FRAMES = 2;

  task automatic read_counters(output logic [31:0] skips, output logic [31:0] abandons,
                               output logic [31:0] errors);
    ahb_read(TILE_SKIPS, skips);
    ahb_read(TILE_ABANDONS, abandons);
    ahb_read(FRAME_ERRORS, errors);
  endtask

  // Test: workload
  task automatic test_workload();
    int target;
    logic [31:0] skips, abandons, errors;
    real msps;
    int tiles;

    skew = '{0, 7, 13, 21};
    fixed_offset = 40;
    extreme_percent = 3;
    set_up(0, 4, 2, 16, 12000);

    // Step the phase so slowly that frames 292 to 295 lie near half a turn, where the cosine
    // is -32767 or -32766. With every sample -8192 there, the I sums of range 73 reach +32768.
    write_frequency(32'd7313910);
    pinned_frame = 292;
    note("settings loaded, range 73 at the positive limit of the integrator");

    request_commit();
    warm_up(FIXED);
    plan_ping(4 * 128 + 8, FIXED);
    await_commit(target, 2);

    note("streaming four tiles of ping 2");
    wait_stream();
    drain_video();

    tiles = tile_end_times.size();
    if (tiles_checked != 4) miss($sformatf("%0d tiles checked, expected 4", tiles_checked));
    if (tiles >= 2) begin
      msps = real'((tiles - 1) * BEAMS * TILE_RANGES) /
             ((tile_end_times[tiles - 1] - tile_end_times[0]) / 1000.0);
      $display("FIGURE video_msps %0.3f", msps);
      if (msps < 32.0) miss($sformatf("video rate %0.3f below 32 samples per microsecond", msps));
    end else begin
      miss("too few tiles for the video rate");
    end

    read_counters(skips, abandons, errors);
    if (skips != 0 || abandons != 0 || errors != 0)
      miss($sformatf("counters %0d skips, %0d abandons, frame errors %h", skips, abandons, errors));
    expect_read(PING_COUNT, 32'd2, 32'hFF);
  endtask

  // Test: skew
  task automatic test_skew();
    int target;
    skew = '{0, 130, 65, 100};
    extreme_percent = 25;
    set_up(5, 2, 0, 15, 12000, MAX_TAPS, 0);

    // Make every gain entry distinct so a wrong entry shows. Left shifts up to 11 with the
    // mantissa scaled down bring the low bits of the product into the rounding.
    for (int j = 0; j < 80; j++) write_gain(j, {12'h0, 4'(j % 12), 16'((16000 + 331 * j) >> (j % 12))});
    note("gain curve with distinct entries and left shifts 0 to 11 loaded");

    // Put frames 200 to 203 at a quarter turn, where the sine is 32767. With every sample -8192
    // there, the Q sums of range 50 reach +32768.
    write_frequency(32'd5328744);
    pinned_frame = 200;
    note("range 50 at the positive limit of the integrator's Q sum");

    request_commit();
    warm_up(ALTERNATE, ROUND_FRAMES);
    plan_ping((5 + 64) * 4 + 4, ALTERNATE);
    await_commit(target, 2);
    note("streams skewed by 0, 130, 65 and 100 cycles, frames at latest and earliest placement");

    wait_stream();
    drain_video(60);
    if (tiles_checked != 2) miss($sformatf("%0d tiles checked, expected 2", tiles_checked));
    expect_read(FRAME_ERRORS, 32'h0);
    expect_read(TILE_ABANDONS, 32'h0);
  endtask

  // Test: commit
  task automatic test_commit();
    int target;
    logic [31:0] ctrl_value;
    logic [31:0] frequency;
    longint mark;

    skew = '{0, 40, 90, 130};

    // Start at FIR shift 27 with full-scale taps. The sums still reach about 2^30, so bit 26 of the
    // rounding constant decides about half of ping 3's outputs.
    set_up(0, 1, 0, 27, 32767);

    // Pings 3 and 6 end on the last range sample of their tile. Ping 2 leaves time for the next settings, and
    // ping 5 only carries the commit at its last mark, whose settings are written during ping 4.
    request_commit();
    warm_up(SPREAD, ROUND_FRAMES);
    plan_ping(20, SPREAD);
    plan_ping(128, SPREAD);
    plan_ping(128, SPREAD);
    plan_ping(8, SPREAD);
    plan_ping(128, SPREAD);
    plan_ping(128, SPREAD);
    plan_ping(4, SPREAD);
    await_commit(target, 2);
    note("pings 2 and 3 run at FIR shift 27");

    // Load new settings after the round of ping 2, then try to change them while pending
    wait_round(2);
    load_taps(16000);
    frequency = $urandom;
    write_frequency(frequency);
    write_ctrl(1, 17);
    ctrl_value = {19'h0, 5'd17, 7'h0, 1'b1};
    request_commit();
    note("commit waits through ping 3 while the FIR closes its tile");

    expect_error(1, CTRL, 32'h0000_0500);
    expect_error(1, NCO_FREQ, ~frequency);
    expect_error(1, COEF_BASE + 12'd8, 32'h1234_5678);
    refused_commit();
    expect_read(CTRL, ctrl_value, 32'h0000_1F01);
    expect_read(NCO_FREQ, frequency);
    expect_read(COEF_BASE + 12'd8, {16'(model.shadow.coef_im[2]), 16'(model.shadow.coef_re[2])});
    expect_read(COMMIT, 32'h1, 32'h1);
    await_commit(target, 4);

    // Land a commit on the last mark of ping 5
    load_taps(6000);
    write_frequency($urandom);
    write_ctrl(1, 14);
    mark = planned_last_marks[4];
    while (cycle + 4 < mark) @(posedge fabric_clk);
    request_commit();
    await_commit(target);
    note($sformatf("commit at the last mark of ping 5 took effect at ping %0d", target));

    // Stop processing at ping 8
    if (target == 6) begin
      wait_round(6);
      write_ctrl(0, 16);
      request_commit();
      await_commit(target, 8);
    end

    wait_stream();
    drain_video(60);
    if (tiles_checked != 4) miss($sformatf("%0d tiles checked, expected 4", tiles_checked));
    expect_read(TILE_ABANDONS, 32'h2, 32'hFFFF);
  endtask

  // Test: limits
  task automatic test_limits();
    int target;
    skew = '{0, 50, 100, 130};
    fixed_offset = 30;
    extreme_percent = 25;
    set_up(13, 1, 0, 15, 12000);

    // Hold the phase at 0 for ping 2, where the cosine is 32767. With every sample -8192 in frames
    // 168 to 171, the I sums of range 42 reach -32768 through negative partial sums.
    write_frequency(32'd0);
    pinned_frame = 168;
    note("range 42 at the negative limit of the integrator's I sum");

    // The tile starts at range 13, so that range 42 shows in its last three outputs. Ping 3 only carries
    // the next commit.
    request_commit();
    warm_up(FIXED, ROUND_FRAMES);
    plan_ping(4 * (13 + 32) + 4, FIXED);
    plan_ping(ROUND_FRAMES, FIXED);
    plan_ping(4 * (13 + 32) + 4, FIXED);
    await_commit(target, 2);

    // Step the phase back by 6334760 a frame for ping 4, so that frames 168 to 171 lie near three
    // quarters of a turn, where the sine is -32767. The Q sums of range 42 then reach -32768.
    wait_round(2);
    write_frequency(-32'sd6334760);
    request_commit();
    await_commit(target, 4);
    note("range 42 at the negative limit of the integrator's Q sum");

    wait_stream();
    drain_video(60);
    if (tiles_checked != 2) miss($sformatf("%0d tiles checked, expected 2", tiles_checked));
    expect_read(FRAME_ERRORS, 32'h0);
  endtask

  // Test: sonar_reset
  task automatic test_sonar_reset();
    int target;
    logic [31:0] old_gain, data;
    bit error;

    skew = '{0, 20, 40, 60};
    fixed_offset = 10;
    set_up(0, 2, 0, 16, 12000);

    // Set every coefficient bit, so that a shadow bit that the reset fails to clear shows after it
    for (int k = 0; k < MAX_TAPS; k++) write_coef(k, '1);
    write_gain(200, 32'h0001_2345);
    old_gain = 32'h0001_2345;

    request_commit();
    warm_up(FIXED, ROUND_FRAMES);
    plan_ping(2 * 128 + 8, FIXED);
    await_commit(target, 2);

    wait_video(300);
    note("tile 0 on the video port, asserting sonar_rst_n with a GAIN write in flight");

    fork
      begin
        ahb_access(1, GAIN_BASE + 12'(4 * 200), 32'h000F_FFFF, 3'd2, data, error);
        if (!error) miss("GAIN write in flight at sonar reset got OKAY");
      end
      begin
        @(posedge fabric_clk);
        @(posedge fabric_clk);
        #3.7;
        sonar_rst_n = 1'b0;
      end
    join

    // Access while the sonar domain is in reset
    expect_error(0, CTRL, 32'h0);
    expect_error(1, TILE_FIRST, 32'h0000_0011);
    wait_us(0.2);

    // Release and open every tile with the first access that may pass. The data path was
    // cut off mid-output, so any work it resumes after the reset would now reach a tile.
    sonar_window(5, 0, 1);
    note("sonar_rst_n released, TILE_COUNT written at the first bus edge out of the ERROR window");

    // The write in flight was not performed and the gain curve was kept
    expect_read(GAIN_BASE + 12'(4 * 200), old_gain);
    expect_read(TILE_FIRST, 32'h0, 32'hFFF);
    expect_read(TILE_COUNT, 32'd128, 32'hFF);
    expect_read(PING_COUNT, 32'h0, 32'hFF);
    expect_read(COMMIT, 32'h0, 32'h1);
    expect_read(IRQ_STATUS, model.irq_status_word());

    // Recover with a fresh ping, writing only the first two taps
    // The other taps must come from the cleared shadow words. The small taps and shift let one stray
    // coefficient bit change the outputs.
    tiles_checked = 0;
    schedule_reset();
    set_up(3, 1, 0, 8, 64, 2);
    request_commit();
    warm_up(FIXED, ROUND_FRAMES);
    plan_ping((3 + 32) * 4 + 4, FIXED);
    await_commit(target, 2);
    wait_stream();
    drain_video(60);
    if (tiles_checked != 1) miss($sformatf("%0d tiles checked after reset, expected 1", tiles_checked));

    // Check for stray tiles
    expect_read(TILE_ABANDONS, 32'h0, 32'hFFFF);
    expect_read(TILE_SKIPS, 32'h0, 32'hFFFF);
    note("recovered, no tile skipped or abandoned");

    // Check the ERROR window; the pass-through is checked in every cycle across it
    sonar_window(1, 1);
    sonar_window(4, 1);
    sonar_window(5, 0);
    note("ERROR window after release checked");
  endtask

  // Release sonar_rst_n just after a bus edge and start an access at the given bus edge after the
  // domain leaves reset: a read of CTRL, or a write of 128 to TILE_COUNT
  task automatic sonar_window(int edge_index, bit expect_fail, bit open_tiles = 0);
    logic [31:0] data;
    bit error;

    if (sonar_rst_n) begin
      @(posedge sonar_clk);
      #1.1;
      sonar_rst_n = 1'b0;
      #200.0;
    end

    // The domain leaves reset within 16 ns, before the next bus edge
    @(posedge fabric_clk);
    #1.0;
    sonar_rst_n = 1'b1;
    repeat (edge_index - 1) @(posedge fabric_clk);
    if (edge_index > 1) #1;
    if (open_tiles) begin
      ahb_access(1, TILE_COUNT, 32'd128, 3'd2, data, error, 1);
      if (!error) queue_model(EVENT_TILE_COUNT, 0, 32'd128);
    end else begin
      ahb_access(0, CTRL, 32'h0, 3'd2, data, error, 1);
    end
    if (error != expect_fail)
      miss($sformatf("access at bus edge %0d after sonar reset got %s", edge_index, error ? "ERROR" : "OKAY"));
    if (!open_tiles && !error && (data & 32'h1F01) !== 32'h0F00)
      miss($sformatf("CTRL after sonar reset: %h", data));
  endtask

  // Drop the stimulus still planned, so a new ping starts clean
  function automatic void schedule_reset();
    foreach (schedule[s]) schedule[s].delete();
    planned_marks.delete();
    planned_last_marks.delete();
    plan_slot = 0;
  endfunction

  // Start the next phase of a run from both resets, so that the phase before cannot hide a fault in this one
  task automatic next_phase(string name);
    note($sformatf("phase %s, %0d misses so far", name, misses));
    schedule_reset();
    random_ready = 0;
    video_tready = 1'b1;
    pinned_frame = -1;
    extreme_percent = 0;
    reset_both();
    tiles_checked = 0;
    checked_keys.delete();
  endtask

  // Test: fabric_reset
  task automatic test_fabric_reset();
    int target;
    logic [31:0] old_value, new_value, data;
    bit error;
    int entry;

    skew = '{0, 10, 20, 30};
    fixed_offset = 50;
    set_up(0, 2, 0, 16, 12000);
    for (int k = 0; k < 12; k++) write_gain(200 + k, 32'(k));
    write_irq_enable(32'h4);

    // A long frame in the warm-up sets FRAME_ERROR for the interrupt
    request_commit();
    plan_ping(4, FIXED, '{-1, -1, -1, -1}, '{3, -1, -1, -1});
    model.irq_cycle(4'b0100);
    plan_ping(2 * 128 + 8, FIXED);
    await_commit(target, 2);
    if (fabric_irq !== 1'b1) miss("fabric_irq low with FRAME_ERROR enabled");

    // Reset the bus in each cycle of a GAIN write while video runs
    wait_video(100);
    for (int k = 0; k < 12; k++) begin
      entry = 200 + k;
      old_value = 32'(k);
      new_value = 32'hABC0_0000 | 32'(k * 4099);
      fork
        ahb_access(1, GAIN_BASE + 12'(4 * entry), new_value, 3'd2, data, error);
        begin
          repeat (k) @(posedge fabric_clk);
          #1;
          ahb_hresetn = 1'b0;
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
      join
      repeat (4) @(posedge fabric_clk);
      #1;
      ahb_hresetn = 1'b1;

      // Read back in the first cycle after release
      ahb_access(0, GAIN_BASE + 12'(4 * entry), 32'h0, 3'd2, data, error, 1);
      if (error) miss("first access after ahb_hresetn got ERROR");
      if (data !== old_value && data !== new_value)
        miss($sformatf("GAIN[%0d] after bus reset: %h, expected %h or %h", entry, data, old_value, new_value));
      queue_model(EVENT_GAIN, entry, data);
    end
    if (receiving == null) miss("video stopped during the bus resets");
    note("bus reset in each cycle of an access while tile 0 is sent");

    // A write in the first cycle after release is performed
    @(posedge fabric_clk);
    #1;
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge fabric_clk);
    #1;
    ahb_hresetn = 1'b1;
    ahb_access(1, GAIN_BASE + 12'(4 * 220), 32'h0005_5AA5, 3'd2, data, error, 1);
    if (error) miss("write in the first cycle after ahb_hresetn got ERROR");
    queue_model(EVENT_GAIN, 220, 32'h0005_5AA5);
    expect_read(GAIN_BASE + 12'(4 * 220), 32'h0005_5AA5);

    // Settings stay and the interrupt comes back
    expect_read(IRQ_ENABLE, model.irq_enable_word());
    expect_read(IRQ_STATUS, model.irq_status_word());
    expect_read(TILE_COUNT, 32'h2, 32'hFF);
    wait_cycles(20);
    if (fabric_irq !== 1'b1) miss("fabric_irq did not return after ahb_hresetn");

    wait_stream();
    drain_video(60);
    if (tiles_checked != 2) miss($sformatf("%0d tiles checked, expected 2", tiles_checked));
  endtask

  // Distinct coefficient words, each byte the complement of k
  function automatic logic [31:0] loaded_coef(int k);
    return ~(32'(k) * 32'h0101_0101);
  endfunction

  // Write every register away from its reset value, then count one frame error a slice
  task automatic load_registers();
    ahb_write(CTRL, 32'h0000_1001);
    ahb_write(NCO_FREQ, 32'hFFFF_FFFF);
    ahb_write(GAIN_SHIFT, 32'h7);
    ahb_write(TILE_FIRST, 32'hFFF);
    ahb_write(TILE_COUNT, 32'd127);
    write_irq_enable(32'hF);
    for (int k = 0; k < MAX_TAPS; k++) ahb_write(COEF_BASE + 12'(4 * k), loaded_coef(k));
    write_gain(255, 32'hFEDC_BA98);

    plan_ping(2, FIXED, '{0, 0, 0, 0});
    wait_stream();
    wait_cycles(60);
    model.irq_cycle(4'b0100);

    // Request a commit that no later round serves, so PENDING stays 1
    if (!model.request_commit()) miss("model refuses the commit of load_registers");
    ahb_write(COMMIT, 32'h1);
  endtask

  // Read every register and the idle outputs, at their reset values or as load_registers left them
  task automatic check_registers(bit loaded, string when);
    int misses_before;
    misses_before = misses;

    expect_read(CTRL, loaded ? 32'h0000_1001 : 32'h0000_0F00, 32'h0000_1F01);
    expect_read(COMMIT, 32'(model.pending), 32'h1);
    expect_read(NCO_FREQ, loaded ? 32'hFFFF_FFFF : 32'h0);
    expect_read(GAIN_SHIFT, loaded ? 32'h7 : 32'h0, 32'h7);
    expect_read(TILE_FIRST, loaded ? 32'hFFF : 32'h0, 32'hFFF);
    expect_read(TILE_COUNT, loaded ? 32'd127 : 32'h0, 32'hFF);
    expect_read(IRQ_STATUS, model.irq_status_word());
    expect_read(IRQ_ENABLE, model.irq_enable_word());
    expect_read(TILE_SKIPS, 32'h0, 32'hFFFF);
    expect_read(TILE_ABANDONS, 32'h0, 32'hFFFF);
    expect_read(FRAME_ERRORS, loaded ? 32'h0101_0101 : 32'h0);
    expect_read(PING_COUNT, loaded ? 32'h1 : 32'h0, 32'hFF);
    for (int k = 0; k < MAX_TAPS; k++) expect_read(COEF_BASE + 12'(4 * k), loaded ? loaded_coef(k) : 32'h0);

    if (video_tvalid !== 1'b0) miss($sformatf("video_tvalid %b %s", video_tvalid, when));
    if (fabric_irq !== model.irq_line()) miss($sformatf("fabric_irq %b %s", fabric_irq, when));
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      miss($sformatf("hreadyout %b hresp %b %s", ahb_hreadyout, ahb_hresp, when));
    note($sformatf("%s every register read %s", when, misses == misses_before ? "as expected" : "with misses"));
  endtask

  // Test: reset_min
  task automatic test_reset_min();
    int target;
    string outcomes;
    string outcome;
    bit abandoned;
    logic [31:0] data, old_value, new_value;
    bit error;
    int entry;

    // Minimum pulses from the power-up state, together
    wait_cycles(10);
    fork
      begin
        sonar_rst_n = 1'b0;
        #120.0;
        sonar_rst_n = 1'b1;
      end
      begin
        @(posedge fabric_clk);
        #1;
        ahb_hresetn = 1'b0;
        repeat (4) @(posedge fabric_clk);
        #1;
        ahb_hresetn = 1'b1;
      end
    join
    wait_cycles(12);
    check_registers(0, "after both resets from the power-up state,");

    // The bus reset alone keeps every setting, and the first access may follow at once
    load_registers();
    check_registers(1, "after loading,");
    @(posedge fabric_clk);
    #1;
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge fabric_clk);
    #1;
    ahb_hresetn = 1'b1;
    ahb_access(0, CTRL, 32'h0, 3'd2, data, error, 1);
    if (error || (data & 32'h1F01) !== 32'h1001)
      miss($sformatf("first read after ahb_hresetn: %s, CTRL %h", error ? "ERROR" : "OKAY", data));
    wait_cycles(20);
    check_registers(1, "after ahb_hresetn alone,");
    expect_read(GAIN_BASE + 12'(4 * 255), 32'hFEDC_BA98);

    // The data path reset alone clears every register but the gain curve
    @(posedge sonar_clk);
    #1.1;
    sonar_rst_n = 1'b0;
    #120.0;
    sonar_rst_n = 1'b1;
    repeat (6) @(posedge fabric_clk);
    check_registers(0, "after sonar_rst_n alone,");
    expect_read(GAIN_BASE + 12'(4 * 255), 32'hFEDC_BA98);

    for (int j = 0; j < 72; j++) write_gain(100 + j, 32'(j));

    // Assert each reset at steps of a third of a bus cycle, about one data path cycle, across a transfer
    for (int which = 0; which < 3; which++) begin
      outcomes = "";
      for (int k = 0; k < 24; k++) begin
        entry = 100 + 24 * which + k;
        old_value = 32'(24 * which + k);
        new_value = 32'h0F00_0000 | 32'(k * 777 + which);
        error = 0;
        fork
          ahb_access(1, GAIN_BASE + 12'(4 * entry), new_value, 3'd2, data, error);
          begin
            @(posedge fabric_clk);
            #(2.9 + k * 20.0 / 3.0);
            if (which != 1) begin
              sonar_rst_n = 1'b0;
              fork
                begin
                  #120.0;
                  sonar_rst_n = 1'b1;
                end
              join_none
            end
            if (which != 0) begin
              @(posedge fabric_clk);
              #1;
              ahb_hresetn = 1'b0;
              ahb_hsel = 1'b0;
              ahb_htrans = 2'b00;
              repeat (4) @(posedge fabric_clk);
              #1;
              ahb_hresetn = 1'b1;
            end
          end
        join
        abandoned = ahb_abandoned;
        wait (sonar_rst_n === 1'b1);

        // Wait out the ERROR window before the check
        #(2 * 2.0 * sonar_half);
        repeat (6) @(posedge fabric_clk);
        ahb_read(GAIN_BASE + 12'(4 * entry), data);
        if (which == 0 && error && data !== old_value)
          miss($sformatf("GAIN[%0d] written by an access that got ERROR (sonar_rst_n %0.1f ns into it): expected %h, got %h",
                         entry, 2.9 + k * 20.0 / 3.0, old_value, data));
        if (which == 0 && !error && data !== new_value)
          miss($sformatf("GAIN[%0d] not written by an access that got OKAY: expected %h, got %h",
                         entry, new_value, data));
        if (data !== old_value && data !== new_value)
          miss($sformatf("GAIN[%0d] after reset: %h, expected %h or %h", entry, data, old_value, new_value));
        queue_model(EVENT_GAIN, entry, data);

        // Log E for ERROR, O for OKAY, A for abandoned; lower case when the write was performed
        outcome = abandoned ? "A" : error ? "E" : "O";
        outcomes = {outcomes, data === new_value ? outcome.tolower() : outcome};
      end
      note($sformatf("%s at 24 steps across a GAIN write: %s",
                     which == 0 ? "sonar_rst_n" : which == 1 ? "ahb_hresetn" : "both resets", outcomes));
    end
    note("minimum resets in each cycle of a bridge transfer");

    // The data path still works, with slice 1 first to start the tile
    skew = '{5, 0, 10, 15};
    fixed_offset = 30;
    set_up(0, 1, 0, 16, 12000);
    request_commit();
    warm_up(FIXED, ROUND_FRAMES);
    plan_ping(128 + 4, FIXED);
    await_commit(target, 2);
    wait_stream();
    drain_video(60);
    if (tiles_checked != 1) miss($sformatf("%0d tiles checked, expected 1", tiles_checked));
  endtask

  // Test: backpressure
  task automatic test_backpressure();
    int target;
    logic [31:0] skips, data;
    int unsent;

    skew = '{0, 30, 60, 90};
    fixed_offset = 20;
    set_up(0, 5, 2, 16, 12000);
    write_irq_enable(32'h1);

    video_tready = 1'b0;
    request_commit();
    warm_up(FIXED, ROUND_FRAMES);
    plan_ping(5 * 128 + 8, FIXED);
    await_commit(target, 2);
    note("video_tready low until tiles 2 and 3 have been skipped");

    // Release between the start of tile 3 and the start of tile 4. Slice 0 skips tile 3
    // while the later slices still deliver to skipped tile 2, and each tile counts once.
    wait_mark(2);
    wait_cycles(440 * FRAME_CYCLES);
    ahb_read(TILE_SKIPS, skips);
    if (skips[15:0] != 16'd2) miss($sformatf("TILE_SKIPS %0d, expected 2", skips[15:0]));
    ahb_read(IRQ_STATUS, data);
    if (data[0] !== 1'b1) miss("IRQ_STATUS.SKIP not set");
    if (fabric_irq !== 1'b1) miss("fabric_irq low with SKIP enabled");
    model.irq_cycle(4'b0001);
    expect_read(IRQ_STATUS, model.irq_status_word());

    note("video_tready random from here");
    ready_percent = 60;
    random_ready = 1;
    wait_stream();
    drain_video(100, 2);
    random_ready = 0;
    video_tready = 1'b1;

    unsent = unsent_tiles();
    if (tiles_checked != 3 || unsent != 2)
      miss($sformatf("%0d tiles checked and %0d skipped, expected 3 and 2", tiles_checked, unsent));
    expect_read(TILE_SKIPS, 32'h2, 32'hFFFF);

    // Clear the interrupt
    write_irq_status(32'h1);
    expect_read(IRQ_STATUS, model.irq_status_word());
    wait_cycles(20);
    if (fabric_irq !== 1'b0) miss("fabric_irq high after clearing SKIP");
  endtask

  // Test: ping
  task automatic test_ping();
    int target;
    logic [31:0] data;

    skew = '{0, 43, 87, 130};
    fixed_offset = 70;
    set_up(0, 2, 0, 16, 12000);
    write_irq_enable(32'h2);

    // Ping 2 abandons tile 1 after its first range sample; ping 3 is one tile with slice 0 leading slice 3
    // by 130 cycles
    request_commit();
    warm_up(FIXED, ROUND_FRAMES);
    plan_ping(4 * 33, FIXED);
    plan_ping(128, FIXED);
    plan_ping(12, FIXED);
    plan_ping(16, FIXED);
    plan_ping(12, FIXED);
    plan_ping(4 * (7 + 32) + 4, FIXED);
    plan_ping(4, FIXED);
    await_commit(target, 2);

    wait_round(3);
    wait_cycles(30 * FRAME_CYCLES);
    ahb_read(TILE_ABANDONS, data);
    if (data[15:0] != 16'd1) miss($sformatf("TILE_ABANDONS %0d after the short ping, expected 1", data[15:0]));
    ahb_read(IRQ_STATUS, data);
    if (data[1] !== 1'b1) miss("IRQ_STATUS.ABANDON not set");
    if (fabric_irq !== 1'b1) miss("fabric_irq low with ABANDON enabled");
    model.irq_cycle(4'b0010);
    expect_read(IRQ_STATUS, model.irq_status_word());
    write_irq_status(32'h2);
    note("short ping abandoned tile 1 of ping 2");

    // Stop at ping 5, requested in ping 3; two small taps for ping 7 go with it
    load_taps(1, 2);
    write_ctrl(0, 16);
    request_commit();
    await_commit(target, 5);

    // New geometry and FIR shift 0 while nothing is processed, for ping 7
    wait_cycles(8 * FRAME_CYCLES);
    write_geometry(7, 1, 1);
    write_ctrl(1, 0);
    request_commit();
    await_commit(target, 7);
    note("pings 5 and 6 not processed, ping 7 with r0 7, one tile and FIR shift 0");

    wait_stream();
    drain_video(60);

    if (tiles_checked != 3) miss($sformatf("%0d tiles checked, expected 3", tiles_checked));
    expect_read(TILE_ABANDONS, 32'h2, 32'hFFFF);
    expect_read(TILE_SKIPS, 32'h0, 32'hFFFF);
    expect_read(PING_COUNT, 32'd8, 32'hFF);
  endtask

  // Test: frame_error
  task automatic test_frame_error();
    int target;
    logic [31:0] data;
    logic [31:0] errors;

    skew = '{0, 25, 50, 75};
    fixed_offset = 5;
    set_up(0, 1, 0, 16, 12000);
    write_irq_enable(32'h4);

    // Stop stream 1 after element 20 in the first dump of the unprocessed ping 1. The FIR skips
    // each entry of that ping as it comes, so the dump of range 2 finds its entries read: no overrun.
    request_commit();
    plan_ping(12, FIXED, '{-1, 3, -1, -1}, '{-1, -1, -1, -1}, 1, 21);

    // Short and long frames on every stream in ping 2, stream 2 also short before ping 3. The long
    // frames have 34 words, and the word after the 33rd must be dropped without a second error.
    plan_ping(24, FIXED, '{4, 5, 6, 7}, '{9, 10, 11, 12}, 1, 30, 34);

    // Add sixteen long frames on every stream to carry each counter past 16
    for (int f = 0; f < 16; f++) plan_ping(1, FIXED, '{-1, -1, -1, -1}, '{0, 0, 0, 0}, 0);
    errors = 32'h12_13_13_12;

    fixed_offset = 90;
    plan_ping(1, FIXED, '{-1, -1, -1, -1}, '{-1, -1, -1, -1}, 0);
    schedule[2].pop_back();
    fixed_offset = 5;
    plan_ping(128 + 4, FIXED);
    await_commit(target, 2);

    wait_round(3);
    ahb_read(FRAME_ERRORS, data);
    if (data !== errors) miss($sformatf("FRAME_ERRORS %h, expected %h", data, errors));
    ahb_read(IRQ_STATUS, data);
    if (data[2] !== 1'b1) miss("IRQ_STATUS.FRAME_ERROR not set");
    if (fabric_irq !== 1'b1) miss("fabric_irq low with FRAME_ERROR enabled");
    model.irq_cycle(4'b0100);
    note("frame errors counted per slice");

    // Clear SKIP and ABANDON only
    write_irq_status(32'h3);
    ahb_read(IRQ_STATUS, data);
    if (data[2] !== 1'b1) miss("IRQ_STATUS.FRAME_ERROR cleared by a write with bit 2 clear");
    wait_cycles(20);
    if (fabric_irq !== 1'b1) miss("fabric_irq low after clearing SKIP and ABANDON only");
    note("FRAME_ERROR kept through a write of the other bits");

    write_irq_status(32'h4);
    expect_read(IRQ_STATUS, model.irq_status_word());
    wait_cycles(20);
    if (fabric_irq !== 1'b0) miss("fabric_irq high after clearing FRAME_ERROR");

    wait_stream();
    drain_video(60);
    if (tiles_checked != 1) miss($sformatf("%0d tiles checked after recovery, expected 1", tiles_checked));
    expect_read(FRAME_ERRORS, errors);

    ahb_write(COUNT_CLEAR, 32'h1);
    expect_read(FRAME_ERRORS, 32'h0);
    expect_read(TILE_ABANDONS, 32'h0, 32'hFFFF);
  endtask

  // Test: registers
  task automatic test_registers();
    logic [31:0] value, data;
    int target;
    logic [11:0] unused_address [6];

    // Reset values
    expect_read(CTRL, 32'h0000_0F00, 32'h0000_1F01);
    expect_read(COMMIT, 32'h0, 32'h1);
    expect_read(NCO_FREQ, 32'h0);
    expect_read(GAIN_SHIFT, 32'h0, 32'h7);
    expect_read(TILE_FIRST, 32'h0, 32'hFFF);
    expect_read(TILE_COUNT, 32'h0, 32'hFF);
    expect_read(IRQ_STATUS, model.irq_status_word());
    expect_read(IRQ_ENABLE, model.irq_enable_word());
    expect_read(TILE_SKIPS, 32'h0, 32'hFFFF);
    expect_read(TILE_ABANDONS, 32'h0, 32'hFFFF);
    expect_read(FRAME_ERRORS, 32'h0);
    expect_read(PING_COUNT, 32'h0, 32'hFF);
    for (int k = 0; k < MAX_TAPS; k++) expect_read(COEF_BASE + 12'(4 * k), 32'h0);
    note("reset values read");

    // Read-write registers
    for (int pass = 0; pass < 2; pass++) begin
      value = pass ? 32'hAAAA_5555 : 32'h5555_AAAA;
      ahb_write(CTRL, value);
      expect_read(CTRL, value, 32'h0000_1F01);
      ahb_write(NCO_FREQ, value);
      expect_read(NCO_FREQ, value);
      ahb_write(GAIN_SHIFT, value);
      expect_read(GAIN_SHIFT, value, 32'h7);
      ahb_write(TILE_FIRST, value);
      expect_read(TILE_FIRST, value, 32'hFFF);
      ahb_write(TILE_COUNT, pass ? 32'd128 : 32'd85);
      expect_read(TILE_COUNT, pass ? 32'd128 : 32'd85, 32'hFF);
      write_irq_enable(value);
      expect_read(IRQ_ENABLE, model.irq_enable_word());
    end
    for (int k = 0; k < MAX_TAPS; k++) write_coef(k, 32'hC0DE_0000 | 32'(k * 1237));
    for (int k = 0; k < MAX_TAPS; k++) expect_read(COEF_BASE + 12'(4 * k), 32'hC0DE_0000 | 32'(k * 1237));
    for (int j = 0; j < 256; j++) write_gain(j, 32'h1234_0000 ^ 32'(j * 40503));
    for (int j = 0; j < 256; j++) expect_read(GAIN_BASE + 12'(4 * j), 32'h1234_0000 ^ 32'(j * 40503));
    note("read-write registers, taps and gain curve");

    // Read-only registers ignore writes
    ahb_write(TILE_SKIPS, 32'hFFFF_FFFF);
    ahb_write(TILE_ABANDONS, 32'hFFFF_FFFF);
    ahb_write(FRAME_ERRORS, 32'hFFFF_FFFF);
    ahb_write(PING_COUNT, 32'hFFFF_FFFF);
    expect_read(TILE_SKIPS, 32'h0, 32'hFFFF);
    expect_read(TILE_ABANDONS, 32'h0, 32'hFFFF);
    expect_read(FRAME_ERRORS, 32'h0);
    expect_read(PING_COUNT, 32'h0, 32'hFF);

    // Unmapped addresses read 0 and ignore writes
    unused_address = '{12'h034, 12'h0FC, 12'h1A8, 12'h3FC, 12'h800, 12'hFFC};
    foreach (unused_address[i]) begin
      ahb_write(unused_address[i], 32'hFFFF_FFFF);
      expect_read(unused_address[i], 32'h0);
    end

    // Byte and halfword accesses get ERROR and write nothing
    ahb_write(TILE_FIRST, 32'h0000_0123);
    expect_error(1, TILE_FIRST, 32'h0000_0456, 3'd0);
    expect_error(1, TILE_FIRST, 32'h0000_0789, 3'd1);
    expect_error(0, TILE_FIRST, 32'h0, 3'd0);
    expect_error(0, TILE_FIRST, 32'h0, 3'd1);
    expect_error(1, GAIN_BASE + 12'd8, 32'hFFFF_FFFF, 3'd1);

    // Word accesses off a word address get ERROR and write nothing
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1, TILE_FIRST + 12'(offset), 32'h0000_0ABC);
      expect_error(0, TILE_FIRST + 12'(offset), 32'h0);
      expect_error(1, GAIN_BASE + 12'd8 + 12'(offset), 32'h000F_FFFF);
    end
    expect_read(TILE_FIRST, 32'h0000_0123, 32'hFFF);
    expect_read(GAIN_BASE + 12'd8, 32'h1234_0000 ^ 32'(2 * 40503));
    note("read-only, unmapped, byte, halfword and unaligned accesses");

    // Back-to-back transfers of every kind, each read a value the other transfer does not give
    expect_pair('{0, 0}, '{NCO_FREQ, TILE_FIRST}, '{32'hAAAA_5555, 32'h0000_0123});
    expect_pair('{1, 0}, '{TILE_FIRST, TILE_FIRST}, '{32'h0000_0456, 32'h0000_0456});
    expect_pair('{0, 1}, '{TILE_FIRST, TILE_FIRST}, '{32'h0000_0456, 32'h0000_0789});
    expect_pair('{1, 1}, '{TILE_FIRST, IRQ_ENABLE}, '{32'h0000_0ABC, 32'h0000_0002});
    model.write_irq_enable(32'h2);
    expect_pair('{0, 0}, '{GAIN_BASE + 12'd8, IRQ_ENABLE}, '{32'h1234_0000 ^ 32'(2 * 40503), 32'h2});
    expect_pair('{0, 0}, '{TILE_FIRST, GAIN_BASE + 12'd12}, '{32'h0000_0ABC, 32'h1234_0000 ^ 32'(3 * 40503)});
    note("back-to-back transfers");

    // Commit with no traffic stays pending and locks the shadow registers; slice 3 starts the tile
    skew = '{99, 66, 33, 0};
    fixed_offset = 45;
    set_up(0, 1, 0, 16, 12000);
    request_commit();
    wait_us(5.0);
    expect_read(COMMIT, 32'h1, 32'h1);
    expect_error(1, CTRL, 32'h0);
    expect_error(1, NCO_FREQ, 32'h0);
    expect_error(1, COEF_BASE + 12'h0A4, 32'h0);
    refused_commit();
    expect_read(CTRL, 32'h0000_1001, 32'h0000_1F01);
    expect_read(IRQ_STATUS, model.irq_status_word());
    note("PENDING holds off shadow writes");

    plan_ping(ROUND_FRAMES, FIXED);
    plan_ping(128 + 4, FIXED);
    await_commit(target, 2);

    // Rewrite the gain curve while the data path uses it
    wait_mark(2);
    wait_cycles(20 * FRAME_CYCLES);
    for (int j = 0; j < 256; j++) begin
      ahb_read(GAIN_BASE + 12'(4 * j), data);
      if (j >= 40) data = data ^ 32'h5A5A_0101;
      write_gain(j, data);
    end
    for (int j = 0; j < 256; j++) expect_read(GAIN_BASE + 12'(4 * j), model.gain[j]);
    note("gain curve rewritten during processing");

    // Interrupt enables and counter clear
    write_irq_enable(32'hFFFF_FFFF);
    wait_cycles(20);
    if (fabric_irq !== model.irq_line())
      miss($sformatf("fabric_irq %b with every cause enabled after a commit", fabric_irq));
    write_irq_status(32'hFFFF_FFFF);
    expect_read(IRQ_STATUS, 32'h0);
    if (fabric_irq !== 1'b0) miss("fabric_irq high with IRQ_STATUS clear");
    ahb_write(COUNT_CLEAR, 32'h1);
    expect_read(PING_COUNT, 32'd2, 32'hFF);

    wait_stream();
    drain_video(60);
    if (tiles_checked != 1) miss($sformatf("%0d tiles checked, expected 1", tiles_checked));
  endtask

  // Bus edges placed against data path cycles
  localparam longint FABRIC_PERIOD_PS = 20000;
  localparam int PROBE_READ = 0;
  localparam int PROBE_CLEAR = 1;
  localparam int PROBE_COMMIT = 2;

  string probe_pattern;
  int fall_offset;

  // Value of cycle at a later time
  function automatic longint cycle_at(longint time_ps);
    return cycle + (time_ps - sonar_edge_ps) / sonar_period_ps;
  endfunction

  function automatic longint bus_edge_time(longint bus_edge);
    return fabric_edge_ps + (bus_edge - fabric_edges) * FABRIC_PERIOD_PS;
  endfunction

  // The bus edge that falls in data path cycle target, or -1 for none
  function automatic longint bus_edge_in(longint target);
    longint start_ps;
    longint bus_edge;
    start_ps = sonar_edge_ps + (target - cycle) * sonar_period_ps;
    bus_edge = fabric_edges + (start_ps - fabric_edge_ps) / FABRIC_PERIOD_PS + 1;
    return cycle_at(bus_edge_time(bus_edge)) == target ? bus_edge : -1;
  endfunction

  // Data path edges from a bus edge, moved by shift_ps, to each of the next four. Two accesses whose address
  // phases end on bus edges of the same pattern reach the register file the same number of cycles after them.
  function automatic string edge_pattern(longint bus_edge, longint shift_ps = 0);
    string pattern;
    longint base;
    pattern = "";
    base = cycle_at(bus_edge_time(bus_edge) + shift_ps);
    for (int j = 1; j <= 4; j++)
      pattern = {pattern, $sformatf(" %0d", cycle_at(bus_edge_time(bus_edge + j) + shift_ps) - base)};
    return pattern;
  endfunction

  // The clocks drift by 4 ps in 100 ns, so take as the probe pattern one that holds 0.1 ns either side
  function automatic bit pattern_fits(longint bus_edge);
    if (probe_pattern != "") return edge_pattern(bus_edge) == probe_pattern;
    return edge_pattern(bus_edge, -100) == edge_pattern(bus_edge, 100);
  endfunction

  // Request a commit and plan a round of two frames and the ping that applies it. The applying ping is
  // delayed by a few cycles so that the bus edge offset cycles after its last mark has the probe pattern.
  task automatic start_trial(int offset, output longint bus_edge, output longint mark, output int ping);
    int pad;
    int latest;

    latest = 0;
    foreach (skew[s]) if (skew[s] > latest) latest = skew[s];
    request_commit();
    ping = raw_ping() + 2;
    plan_ping(2, FIXED);
    for (pad = 0; pad < 100; pad++) begin
      mark = plan_slot + pad + latest + fixed_offset;
      bus_edge = bus_edge_in(mark + offset);
      if (bus_edge >= 0 && pattern_fits(bus_edge)) break;
    end
    if (pad == 100) miss($sformatf("no bus edge of pattern%s near offset %0d", probe_pattern, offset));
    if (probe_pattern == "") probe_pattern = edge_pattern(bus_edge);
    plan_slot += pad;
    plan_ping(4, FIXED);
    if (planned_last_marks[$] != mark) miss("applying ping not at its planned cycle");
  endtask

  // End the address phase of one access on a given bus edge
  task automatic probe(int kind, longint bus_edge, output logic [31:0] data, output bit error);
    wait (fabric_edges >= bus_edge - 2);
    case (kind)
      PROBE_READ:  ahb_access(0, COMMIT, 32'h0, 3'd2, data, error);
      PROBE_CLEAR: ahb_access(1, IRQ_STATUS, 32'h8, 3'd2, data, error);
      default:     ahb_access(1, COMMIT, 32'h1, 3'd2, data, error);
    endcase
    if (address_ps != bus_edge_time(bus_edge))
      miss($sformatf("address phase ended at %0d ps, planned at %0d ps", address_ps, bus_edge_time(bus_edge)));
  endtask

  // Wait for the commit, compare APPLIED and fabric_irq with the model, then clear APPLIED
  task automatic finish_trial(int ping, string when);
    int target;
    await_commit(target, ping);
    expect_irq(when);
    if (model.irq_status[3]) begin
      write_irq_status(32'h8);
      expect_irq({when, " and the clear"});
    end
  endtask

  // Test: applied
  task automatic test_applied();
    longint bus_edge;
    longint mark;
    int ping;
    int target;
    int offset;
    int low;
    int high;
    logic [31:0] data;
    bit error;

    skew = '{0, 40, 90, 130};
    fixed_offset = 20;
    probe_pattern = "";
    expect_irq("after reset");
    write_irq_enable(32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, model.irq_enable_word());
    write_irq_enable(32'h7);

    // Find the first offset from the last mark of the applying ping at which COMMIT reads 0, since the
    // bridge latency is not fixed. A write at that offset lands in the cycle in which PENDING falls.
    // Start with reads every 15 bus cycles while the first commit is applied.
    start_trial(320, bus_edge, mark, ping);
    low = -1;
    high = -1;
    for (int polls = 0; polls < 20 && high < 0; polls++) begin
      offset = int'(cycle_at(bus_edge_time(bus_edge)) - mark);
      probe(PROBE_READ, bus_edge, data, error);
      if (error) miss("read of COMMIT got ERROR");
      if (data[0]) low = offset;
      else high = offset;
      bus_edge += 15;
      while (!pattern_fits(bus_edge)) bus_edge++;
    end
    await_commit(target, ping);
    expect_irq("with APPLIED set and only bits 2:0 enabled");
    write_irq_enable(32'h8);
    expect_irq("with only APPLIED enabled");
    write_irq_status(32'hFFFF_FFFF);
    expect_irq("after clearing APPLIED");
    if (low < 0 || high < 0) begin
      miss($sformatf("COMMIT read %s at every offset", low < 0 ? "0" : "1"));
      return;
    end

    // Narrow the fall of PENDING down to one cycle, one commit for each read
    while (high - low > 1) begin
      offset = (low + high) / 2;
      start_trial(offset, bus_edge, mark, ping);
      probe(PROBE_READ, bus_edge, data, error);
      if (data[0]) low = offset;
      else high = offset;
      finish_trial(ping, $sformatf("after a commit with COMMIT read at offset %0d", offset));
    end
    fall_offset = high;
    note($sformatf("COMMIT reads 0 from offset %0d after the last mark, bus edge pattern%s", fall_offset,
                   probe_pattern));

    // Clear APPLIED in the cycle before the fall of PENDING, in the same cycle and in the cycle after
    for (int delta = -1; delta <= 1; delta++) begin
      start_trial(fall_offset + delta, bus_edge, mark, ping);
      probe(PROBE_CLEAR, bus_edge, data, error);
      if (error) miss("write of IRQ_STATUS got ERROR");
      if (delta < 0) begin
        model.write_irq_status(32'h8);
      end else if (delta == 0) begin
        model.commit_applied(4'h8);
      end else begin
        model.commit_applied();
        model.write_irq_status(32'h8);
      end
      finish_trial(ping, $sformatf("after a clear %0d cycles from the fall of PENDING", delta));
    end
    note("APPLIED cleared in the cycles around the fall of PENDING");

    // Write COMMIT while pending, once early and once in the cycle before the fall
    start_trial(fall_offset - 1, bus_edge, mark, ping);
    refused_commit();
    expect_read(COMMIT, 32'h1, 32'h1);
    expect_read(IRQ_STATUS, model.irq_status_word());
    probe(PROBE_COMMIT, bus_edge, data, error);
    if (error == model.request_commit())
      miss($sformatf("write of COMMIT in the cycle before the fall of PENDING got %s", error ? "ERROR" : "OKAY"));

    // Let a commit that was wrongly started end
    if (!error) begin
      plan_ping(2, FIXED);
      plan_ping(4, FIXED);
    end
    finish_trial(ping, "after a commit with two refused COMMIT writes");

    // No second commit follows
    plan_ping(2, FIXED);
    plan_ping(4, FIXED);
    wait_stream();
    wait_cycles(100);
    expect_read(COMMIT, 32'h0, 32'h1);
    expect_irq("two pings after the refused COMMIT writes");
    note("refused COMMIT writes start nothing and set nothing");

    // Hold the bus reset from about 30 cycles before the fall until well after it
    start_trial(fall_offset, bus_edge, mark, ping);
    while (cycle < mark + fall_offset - 30) @(posedge sonar_clk);
    @(posedge fabric_clk);
    #1;
    ahb_hresetn = 1'b0;
    repeat (36) @(posedge fabric_clk);
    #1;
    ahb_hresetn = 1'b1;
    ahb_access(0, COMMIT, 32'h0, 3'd2, data, error, 1);
    if (error || data[0] !== 1'b0)
      miss($sformatf("first read of COMMIT after ahb_hresetn: %s, %h", error ? "ERROR" : "OKAY", data));
    model.commit_applied();
    if (fabric_irq !== model.irq_line())
      miss($sformatf("fabric_irq %b after ahb_hresetn with APPLIED set during it", fabric_irq));
    finish_trial(ping, "after ahb_hresetn across the fall of PENDING");
    note("commit applied during ahb_hresetn, APPLIED and its enable kept");

    // Leave APPLIED of one commit set, then reset the data path about 60 cycles before the fall of the
    // next, when slices 0 and 1 have applied it
    start_trial(fall_offset, bus_edge, mark, ping);
    await_commit(target, ping);
    expect_irq("before sonar_rst_n");
    start_trial(fall_offset, bus_edge, mark, ping);
    while (cycle < mark + fall_offset - 60) @(posedge sonar_clk);
    #1.1;
    sonar_rst_n = 1'b0;
    schedule_reset();
    #200.0;
    @(posedge sonar_clk);
    #1;
    sonar_rst_n = 1'b1;
    repeat (8) @(posedge fabric_clk);
    expect_read(COMMIT, 32'h0, 32'h1);
    expect_irq("after sonar_rst_n in the middle of a commit");
    plan_ping(2, FIXED);
    plan_ping(4, FIXED);
    wait_stream();
    wait_cycles(100);
    expect_read(COMMIT, 32'h0, 32'h1);
    expect_irq("two pings after sonar_rst_n");
    note("commit dropped by sonar_rst_n, APPLIED not set");
  endtask

  // Phase of applied: idle_pings
  // Pings 2 and 3 leave a partial tile each, and pings 4 to 136 carry no output. The 133 pings without output
  // take the partial tile of ping 3 past 128 pings, where a ping number compared modulo 256 reads as later again,
  // so the tiles of ping 137 check that the store forgets that tile in time.
  task automatic test_idle_pings();
    int target;
    int fir_shift;
    logic [31:0] skips, abandons, errors;

    skew = '{119, 34, 47, 101};
    write_geometry(0, 2, 1);
    for (int j = 0; j <= 32; j++) write_gain(j, 32'h0000_8000);
    write_irq_enable(32'h6);

    // Process pings 2 and 3 with random settings
    fir_shift = $urandom_range(18, 14);
    load_taps(12000);
    write_frequency($urandom);
    write_ctrl(1, fir_shift);
    request_commit();
    for (int ping = 1; ping <= 136; ping++) plan_ping(8, SPREAD);
    plan_ping(4 * 65, SPREAD);
    await_commit(target, 2);

    // Stop processing from ping 4
    wait_round(2);
    write_ctrl(0, fir_shift);
    request_commit();
    await_commit(target, 4);
    note("pings 2 and 3 processed, each ending two range samples into tile 0");

    // Ping 3's partial tile stays filling until the marks of ping 67 abandon it
    wait_round(66);
    read_counters(skips, abandons, errors);
    if (skips[15:0] != 16'd0 || abandons[15:0] != 16'd1 || errors != 32'h0)
      miss($sformatf("in ping 66: TILE_SKIPS %0d, TILE_ABANDONS %0d and FRAME_ERRORS %h, expected 0, 1 and 0",
                     skips[15:0], abandons[15:0], errors));
    wait_round(67);
    ahb_read(TILE_ABANDONS, abandons);
    if (abandons[15:0] != 16'd2)
      miss($sformatf("TILE_ABANDONS %0d after the marks of ping 67, expected 2", abandons[15:0]));
    note("partial tile of ping 3 abandoned at ping 67");

    // Process ping 137 again
    wait_round(135);
    write_ctrl(1, fir_shift);
    request_commit();
    await_commit(target, 137);
    note("ping 137 processed after 133 pings without output");

    wait_stream();
    drain_video(60);
    expect_tile(137, 0);
    expect_tile(137, 1);
    if (tiles_checked != 2) miss($sformatf("%0d tiles checked, expected 2", tiles_checked));

    // Both partial tiles are abandoned, and nothing is skipped
    read_counters(skips, abandons, errors);
    if (skips[15:0] != 16'd0 || abandons[15:0] != 16'd2 || errors != 32'h0)
      miss($sformatf("TILE_SKIPS %0d, TILE_ABANDONS %0d and FRAME_ERRORS %h, expected 0, 2 and 0",
                     skips[15:0], abandons[15:0], errors));
    expect_read(PING_COUNT, 32'd137, 32'hFF);
    model.irq_cycle(4'b0010);
    expect_irq("after ping 137");
  endtask

  // Phase of ping: tile_turnover
  task automatic test_tile_turnover();
    int target;
    logic [31:0] skips, abandons, errors;

    skew = '{0, 0, 0, 0};
    fixed_offset = 40;
    set_up(0, 2, 2, 16, 12000);

    // Ping 2 ends one range sample into tile 1, while tile 0 is still on the video port when ping 3 begins.
    // Ping 4 ends five range samples into tile 1 while a stalled reader still holds tile 0's set.
    request_commit();
    plan_ping(ROUND_FRAMES, FIXED);
    plan_ping(132, FIXED);
    plan_ping(128, FIXED);
    plan_ping(148, FIXED);
    plan_ping(128, FIXED);
    await_commit(target, 2);
    note("ping 2 ends one range sample into tile 1");

    // Check ping 3's tile well before the stalled reader starts on ping 4's
    wait_mark(4);
    wait_cycles(30 * FRAME_CYCLES);
    check_received(0);
    expect_tile(2, 0);
    expect_tile(3, 0);
    read_counters(skips, abandons, errors);
    if (skips[15:0] != 16'd0 || abandons[15:0] != 16'd1 || errors != 32'h0)
      miss($sformatf("after ping 3: TILE_SKIPS %0d, TILE_ABANDONS %0d and FRAME_ERRORS %h, expected 0, 1 and 0",
                     skips[15:0], abandons[15:0], errors));
    model.irq_cycle(4'b0010);
    expect_read(IRQ_STATUS, model.irq_status_word());
    note("tiles and counters checked after ping 3");

    // Read ping 4's tile 0 with video_tready high in 60% of cycles
    wait_cycles(70 * FRAME_CYCLES);
    ready_percent = 60;
    random_ready = 1;
    note("video_tready random at 60% for ping 4's tile 0");
    wait_stream();
    drain_video(80);
    random_ready = 0;
    video_tready = 1'b1;

    expect_tile(4, 0);
    expect_tile(5, 0);
    if (tiles_checked != 4) miss($sformatf("%0d tiles checked, expected 4", tiles_checked));
    expect_read(TILE_SKIPS, 32'h0, 32'hFFFF);
    expect_read(TILE_ABANDONS, 32'h2, 32'hFFFF);
    expect_read(FRAME_ERRORS, 32'h0);
    expect_read(IRQ_STATUS, model.irq_status_word());
  endtask

  // Phase of ping: bank_turnover
  task automatic test_bank_turnover();
    int target;

    skew = '{0, 100, 35, 70};
    fixed_offset = 40;
    set_up(1, 1, 0, 16, 12000);

    // The last range sample of ping 2 is dumped as late as its frames allow and the first of ping 3 as early
    request_commit();
    plan_ping(ROUND_FRAMES, FIXED);
    plan_ping(131, FIXED);
    plan_ping(1, LATEST, '{-1, -1, -1, -1}, '{-1, -1, -1, -1}, 0);
    plan_ping(4, EARLIEST);
    plan_ping(8, FIXED, '{-1, -1, -1, -1}, '{-1, -1, -1, -1}, 0);
    await_commit(target, 2);
    note("frame 131 of ping 2 at cycles 98 to 129, frames 0 to 3 of ping 3 at cycles 0 to 31");

    wait_stream();
    drain_video(60);
    expect_tile(2, 0);
    if (tiles_checked != 1) miss($sformatf("%0d tiles checked, expected 1", tiles_checked));
    expect_read(FRAME_ERRORS, 32'h0);
    expect_read(TILE_SKIPS, 32'h0, 32'hFFFF);
    expect_read(TILE_ABANDONS, 32'h0, 32'hFFFF);
    expect_read(IRQ_STATUS, model.irq_status_word());
    expect_read(PING_COUNT, 32'd3, 32'hFF);
  endtask

  // Phases of frame_error: missed_mark and missed_mark_error
  // Slice 2 misses the mark of ping 3: its first word keeps bit 15 and loses bit 14, so that the slice goes on
  // with ping 2, or loses bit 15, which also counts a frame error.
  task automatic test_missed_mark(int lost_bit);
    int target;
    int first;
    logic [31:0] errors;

    skew = '{0, 40, 15, 30};
    fixed_offset = 50;
    set_up(0, 1, 1, 16, 12000);

    request_commit();
    plan_ping(ROUND_FRAMES, FIXED);
    plan_ping(132, FIXED);
    first = schedule[2].size();
    plan_ping(8, FIXED);
    schedule[2][first].word[lost_bit] = 1'b0;
    plan_ping(132, FIXED);
    plan_ping(128, FIXED);
    await_commit(target, 2);
    note($sformatf("slice 2 misses the mark of ping 3, its first word without bit %0d", lost_bit));

    wait_stream();
    drain_video(60);
    if (lost_bit == 14) expect_tile(2, 0);
    expect_tile(4, 0);
    expect_tile(5, 0);

    // Tile 0 of ping 3 lacks slice 2 and is abandoned at ping 4
    errors = (lost_bit == 15) ? 32'h0001_0000 : 32'h0;
    expect_read(FRAME_ERRORS, errors);
    expect_read(TILE_SKIPS, 32'h0, 32'hFFFF);
    expect_read(TILE_ABANDONS, 32'h1, 32'hFFFF);
    expect_read(PING_COUNT, 32'd5, 32'hFF);
    model.irq_cycle((lost_bit == 15) ? 4'b0110 : 4'b0010);
    expect_read(IRQ_STATUS, model.irq_status_word());
  endtask

  // Phase of frame_error: missed_mark_sets
  // Slice 1, the latest, misses the mark of ping 3 and goes on with ping 2, while the other slices fill both
  // sets with tiles 0 and 1 of ping 3. Both sets must be abandoned at the first output of ping 4, since slice 1
  // gives its own only some cycles later and tile 0 of ping 4 would find no free set.
  task automatic test_missed_mark_sets();
    int target;
    int first;
    logic [31:0] skips, abandons, errors;

    skew = '{0, 40, 20, 10};
    fixed_offset = 50;
    set_up(0, 2, 1, 16, 12000);

    request_commit();
    plan_ping(ROUND_FRAMES, FIXED);
    plan_ping(132, FIXED);
    first = schedule[1].size();
    plan_ping(256, FIXED);
    schedule[1][first].word[14] = 1'b0;
    plan_ping(256, FIXED);
    await_commit(target, 2);
    note("slice 1 misses the mark of ping 3, ping 3 fills both sets from the other slices");

    wait_stream();
    drain_video(60);
    expect_tile(2, 0);
    expect_tile(4, 0);
    expect_tile(4, 1);
    if (tiles_checked != 3) miss($sformatf("%0d tiles checked, expected 3", tiles_checked));

    // Tile 1 of ping 2 and both tiles of ping 3 are abandoned, and nothing is skipped
    read_counters(skips, abandons, errors);
    if (skips[15:0] != 16'd0 || abandons[15:0] != 16'd3 || errors != 32'h0)
      miss($sformatf("TILE_SKIPS %0d, TILE_ABANDONS %0d and FRAME_ERRORS %h, expected 0, 3 and 0",
                     skips[15:0], abandons[15:0], errors));
    expect_read(PING_COUNT, 32'd4, 32'hFF);
    model.irq_cycle(4'b0010);
    expect_read(IRQ_STATUS, model.irq_status_word());
  endtask

  // Assert sonar_rst_n for 130 ns at a given time after the address phase of one access
  task automatic access_across_reset(bit write, int entry, logic [31:0] wdata, realtime delay,
                                     output logic [31:0] rdata, output bit error);
    fork
      ahb_access(write, GAIN_BASE + 12'(4 * entry), wdata, 3'd2, rdata, error);
      begin
        @(address_taken);
        #(delay);
        sonar_rst_n = 1'b0;
        #130.0;
        sonar_rst_n = 1'b1;
      end
    join

    // Wait for the domain to leave reset and for the ERROR window to pass
    repeat (8) @(posedge fabric_clk);
  endtask

  // Phase of sonar_reset: reset_read
  task automatic test_reset_read();
    localparam int STEPS = 97;
    localparam logic [31:0] READ_VALUE = 32'h000A_5C3B;
    logic [31:0] data, old_value, new_value;
    bit error;
    int entry;
    int partner;
    int error_count;
    int okay_count;
    int wrong_count;
    realtime delay;

    // Known values in every gain entry
    for (int j = 0; j < 256; j++) write_gain(j, 32'h0030_0000 ^ 32'(j * 40503));
    write_gain(37, READ_VALUE);

    // Reads of GAIN[37] with sonar_rst_n asserted 20 to 260 ns after the address phase
    error_count = 0;
    okay_count = 0;
    wrong_count = 0;
    for (int step = 0; step < STEPS; step++) begin
      delay = 20.0 + 2.5 * step;
      access_across_reset(0, 37, 32'h0, delay, data, error);
      if (error) begin
        error_count++;
      end else if (data === READ_VALUE) begin
        okay_count++;
      end else begin
        wrong_count++;
        miss($sformatf("read of GAIN[37] with sonar_rst_n %0.1f ns after its address phase: OKAY with %h, expected %h",
                       delay, data, READ_VALUE));
      end
      expect_read(GAIN_BASE + 12'(4 * 37), READ_VALUE);
    end
    note($sformatf("reads of GAIN[37] across sonar_rst_n: %0d ERROR, %0d OKAY with its value, %0d OKAY with other data",
                   error_count, okay_count, wrong_count));

    // Writes of GAIN[j] at the same offsets, each to its own entry
    error_count = 0;
    okay_count = 0;
    for (int step = 0; step < STEPS; step++) begin
      delay = 20.0 + 2.5 * step;
      entry = 100 + step;
      old_value = model.gain[entry];
      new_value = 32'hC000_0000 | (32'(step) << 20) | 32'(entry * 613);
      access_across_reset(1, entry, new_value, delay, data, error);
      if (error) error_count++;
      else okay_count++;

      // The entry follows the response, and its neighbours and a partner one address bit away are kept
      ahb_read(GAIN_BASE + 12'(4 * entry), data);
      if (data !== (error ? old_value : new_value))
        miss($sformatf("GAIN[%0d] after a write that ended %s with sonar_rst_n %0.1f ns after its address phase: %h, expected %h",
                       entry, error ? "ERROR" : "OKAY", delay, data, error ? old_value : new_value));
      queue_model(EVENT_GAIN, entry, error ? old_value : new_value);
      partner = entry ^ (1 << (step % 8));
      expect_read(GAIN_BASE + 12'(4 * (entry - 1)), model.gain[entry - 1]);
      expect_read(GAIN_BASE + 12'(4 * (entry + 1)), model.gain[entry + 1]);
      expect_read(GAIN_BASE + 12'(4 * partner), model.gain[partner]);
    end
    note($sformatf("writes of GAIN[100] to GAIN[196] across sonar_rst_n: %0d ERROR, %0d OKAY", error_count, okay_count));

    // Every entry once more
    for (int j = 0; j < 256; j++) expect_read(GAIN_BASE + 12'(4 * j), model.gain[j]);
    note("gain curve read back whole");

    // Reset the bus half alone while the address and data lines differ from the last request
    for (int pass = 0; pass < 2; pass++) begin
      @(posedge fabric_clk);
      #1;
      ahb_haddr = pass ? 12'h5A4 : 12'h0A8;
      ahb_hwdata = pass ? 32'h0F0F_A5A5 : 32'h1234_5678;
      ahb_hresetn = 1'b0;
      repeat (4) @(posedge fabric_clk);
      #1;
      ahb_hresetn = 1'b1;
      repeat (2) @(posedge fabric_clk);
      expect_read(GAIN_BASE + 12'(4 * 37), READ_VALUE);
    end
    note("ahb_hresetn alone with the bus lines away from the last request");
  endtask

  // Run one test
  initial begin
    realtime limit_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("mac_lanes=%d", mac_lanes)) mac_lanes = 2;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new(mac_lanes);

    misses = 0;
    cycle = 0;
    last_tile_key = -1;
    ready_percent = 100;
    random_ready = 0;
    plan_slot = 0;
    elem_valid = '0;
    foreach (elem_data[s]) elem_data[s] = '0;
    video_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    pt_in_data = '0;
    pt_in_side = '0;
    pt_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    $display("sonar_rx_tb: test %s, MAC_LANES %0d, seed %0d", test_name, mac_lanes, seed);

    if (test_name == "reset_min") begin
      sonar_rst_n = 1'b1;
      ahb_hresetn = 1'b1;
    end else begin
      sonar_rst_n = 1'b0;
      ahb_hresetn = 1'b0;
      wait_cycles(2);
      reset_both();
    end

    case (test_name)
      "workload":     test_workload();
      "skew":         test_skew();
      "commit":       test_commit();
      "sonar_reset": begin
        test_sonar_reset();
        next_phase("reset_read");
        test_reset_read();
      end
      "fabric_reset": test_fabric_reset();
      "reset_min":    test_reset_min();
      "backpressure": test_backpressure();
      "ping": begin
        test_ping();
        next_phase("tile_turnover");
        test_tile_turnover();
        next_phase("bank_turnover");
        test_bank_turnover();
      end
      "limits":       test_limits();
      "frame_error": begin
        test_frame_error();
        next_phase("missed_mark");
        test_missed_mark(14);
        next_phase("missed_mark_error");
        test_missed_mark(15);
        next_phase("missed_mark_sets");
        test_missed_mark_sets();
      end
      "registers":    test_registers();
      "applied": begin
        test_applied();
        next_phase("idle_pings");
        test_idle_pings();
      end
      default:        miss({"unknown test ", test_name});
    endcase

    check_received(1);
    note($sformatf("%0d tiles checked, %0d of undefined pings, %0d FIR and %0d gain saturations, %0d misses",
                   tiles_checked, tiles_undefined, fir_saturations, gain_saturations, misses));
    finish_bench();
  end

  // Watchdog
  initial begin
    #20ms;
    miss("watchdog expired");
    finish_bench();
  end

  function automatic void finish_bench();
    if (misses == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

endmodule
