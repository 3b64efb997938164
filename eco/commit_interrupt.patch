diff --git a/designs/sonar_rx.json b/designs/sonar_rx.json
index 725bb75..0d01dba 100644
--- a/designs/sonar_rx.json
+++ b/designs/sonar_rx.json
@@ -79,7 +79,8 @@
       "+test=ping",
       "+test=limits",
       "+test=frame_error",
-      "+test=registers"
+      "+test=registers",
+      "+test=applied"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/sonar_model.sv b/model/sonar_model.sv
index dca8867..16c8270 100644
--- a/model/sonar_model.sv
+++ b/model/sonar_model.sv
@@ -315,6 +315,12 @@ package sonar_model_pkg;
     tile_model tiles [longint];
     tile_model completed [$];
 
+    // Commit and interrupt registers of the register file
+    bit pending;
+    bit pending_before;
+    logic [3:0] irq_status;
+    logic [3:0] irq_enable;
+
     function new(int mac_lanes);
       this.mac_lanes = mac_lanes;
       foreach (slices[s]) slices[s] = new(s, mac_lanes);
@@ -332,6 +338,52 @@ package sonar_model_pkg;
       tile_count = 0;
       tiles.delete();
       completed.delete();
+      pending = 0;
+      pending_before = 0;
+      irq_status = '0;
+      irq_enable = '0;
+    endfunction
+
+    // One register file cycle. APPLIED is set when PENDING was 1 in the cycle before and is 0 now,
+    // and a cause set in the cycle of a write of 1 stays set.
+    function void irq_cycle(logic [3:0] causes = '0, logic [3:0] clear = '0);
+      if (pending_before && !pending) causes[3] = 1'b1;
+      irq_status = (irq_status & ~clear) | causes;
+      pending_before = pending;
+    endfunction
+
+    // Write of 1 to COMMIT, refused while PENDING is 1
+    function bit request_commit();
+      if (pending) return 0;
+      pending = 1;
+      irq_cycle();
+      return 1;
+    endfunction
+
+    // Fall of PENDING, with the bits that a write of IRQ_STATUS clears in the same cycle
+    function void commit_applied(logic [3:0] clear = '0);
+      pending = 0;
+      irq_cycle('0, clear);
+    endfunction
+
+    function void write_irq_status(logic [31:0] value);
+      irq_cycle('0, value[3:0]);
+    endfunction
+
+    function void write_irq_enable(logic [31:0] value);
+      irq_enable = value[3:0];
+    endfunction
+
+    function logic [31:0] irq_status_word();
+      return {28'h0, irq_status};
+    endfunction
+
+    function logic [31:0] irq_enable_word();
+      return {28'h0, irq_enable};
+    endfunction
+
+    function bit irq_line();
+      return |(irq_status & irq_enable);
     endfunction
 
     function int ping_count();
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index b98ffa1..7b811a6 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -75,8 +75,9 @@ module reg_file (
   logic             run;
   logic [4:0]       fir_shift;
   logic [31:0]      nco_freq;
-  logic [2:0]       irq_status;
-  logic [2:0]       irq_enable;
+  logic [3:0]       irq_status;
+  logic [3:0]       irq_enable;
+  logic             pending_last;
   logic [31:0]      coef [COEF_COUNT];
   logic [31:0]      coef_wdata;
   logic [3:0][7:0]  frame_errors;
@@ -123,8 +124,8 @@ module reg_file (
       ADDR_GAIN_SHIFT:    read_value = {29'd0, gain_shift};
       ADDR_TILE_FIRST:    read_value = {20'd0, tile_first};
       ADDR_TILE_COUNT:    read_value = {24'd0, tile_count};
-      ADDR_IRQ_STATUS:    read_value = {29'd0, irq_status};
-      ADDR_IRQ_ENABLE:    read_value = {29'd0, irq_enable};
+      ADDR_IRQ_STATUS:    read_value = {28'd0, irq_status};
+      ADDR_IRQ_ENABLE:    read_value = {28'd0, irq_enable};
       ADDR_TILE_SKIPS:    read_value = {16'd0, tile_skips};
       ADDR_TILE_ABANDONS: read_value = {16'd0, tile_abandons};
       ADDR_FRAME_ERRORS:  read_value = frame_errors;
@@ -190,7 +191,7 @@ module reg_file (
                   gain_shift <= wdata[2:0];
                 end
                 ADDR_IRQ_ENABLE: begin
-                  irq_enable <= wdata[2:0];
+                  irq_enable <= wdata[3:0];
                 end
                 ADDR_COUNT_CLEAR: begin
                   count_clear <= wdata[0];
@@ -372,12 +373,16 @@ module reg_file (
   end
 
   // Collect interrupt causes, set ahead of clear
+  // APPLIED (bit 3) is set in the cycle in which PENDING reads 0 after reading 1 in the cycle before, that is once
+  // all four slices have applied a committed update. The reset clears PENDING and its copy together, so no reset
+  // sets it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= '0;
-      irq_level  <= 1'b0;
+      irq_status   <= '0;
+      irq_level    <= 1'b0;
+      pending_last <= 1'b0;
     end else begin
-      for (int b = 0; b < 3; b++) begin
+      for (int b = 0; b < 4; b++) begin
         if ((step == STEP_IDLE) && access && write && (addr == ADDR_IRQ_STATUS) && wdata[b]) begin
           irq_status[b] <= 1'b0;
         end
@@ -391,7 +396,11 @@ module reg_file (
       if (|frame_error) begin
         irq_status[2] <= 1'b1;
       end
-      irq_level <= |(irq_status & irq_enable);
+      if (pending_last && !commit_pending) begin
+        irq_status[3] <= 1'b1;
+      end
+      pending_last <= commit_pending;
+      irq_level    <= |(irq_status & irq_enable);
     end
   end
 
diff --git a/tb/sonar_rx_tb.sv b/tb/sonar_rx_tb.sv
index 2d61fc9..bcdf0dd 100644
--- a/tb/sonar_rx_tb.sv
+++ b/tb/sonar_rx_tb.sv
@@ -151,6 +151,20 @@ module sonar_rx_tb;
     forever #10 fabric_clk = ~fabric_clk;
   end
 
+  // Edge times in ps, to place a bus access in a chosen data path cycle
+  longint sonar_edge_ps;
+  longint sonar_period_ps;
+  longint fabric_edge_ps;
+  longint fabric_edges;
+  longint address_ps;
+
+  // Take $realtime through a variable, since Verilator drops its fraction in this return expression
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
   // Reset tracking
   bit sonar_ready;
   bit sonar_was_reset;
@@ -271,6 +285,8 @@ module sonar_rx_tb;
 
   always @(posedge sonar_clk) begin
     cycle++;
+    sonar_period_ps = now_ps() - sonar_edge_ps;
+    sonar_edge_ps = now_ps();
 
     // Track the data path reset
     if (!sonar_rst_n) begin
@@ -455,6 +471,9 @@ module sonar_rx_tb;
   bit prev_reset;
 
   always @(posedge fabric_clk) begin
+    fabric_edges++;
+    fabric_edge_ps = now_ps();
+
     if (!ahb_hresetn) begin
       fabric_low_edges++;
       fabric_ready = 0;
@@ -509,6 +528,7 @@ module sonar_rx_tb;
 
     // Address phase
     do @(posedge fabric_clk); while (ahb_hready !== 1'b1 && ahb_hresetn);
+    address_ps = now_ps();
     #1;
     ahb_hsel = 1'b0;
     ahb_htrans = 2'b00;
@@ -603,6 +623,32 @@ module sonar_rx_tb;
                                write ? "write" : "read", address, size));
   endtask
 
+  // Write COMMIT while the model holds a commit pending, which must get ERROR
+  task automatic refused_commit();
+    if (model.request_commit()) miss("model accepts a commit expected to be refused");
+    expect_error(1, COMMIT, 32'h1);
+  endtask
+
+  // Compare the interrupt registers and, once settled, fabric_irq with the model
+  task automatic expect_irq(string when);
+    expect_read(IRQ_STATUS, model.irq_status_word());
+    expect_read(IRQ_ENABLE, model.irq_enable_word());
+    wait_cycles(20);
+    if (fabric_irq !== model.irq_line())
+      miss($sformatf("fabric_irq %b %s, IRQ_STATUS %h and IRQ_ENABLE %h in the model", fabric_irq, when,
+                     model.irq_status_word(), model.irq_enable_word()));
+  endtask
+
+  task automatic write_irq_status(logic [31:0] value);
+    ahb_write(IRQ_STATUS, value);
+    model.write_irq_status(value);
+  endtask
+
+  task automatic write_irq_enable(logic [31:0] value);
+    ahb_write(IRQ_ENABLE, value);
+    model.write_irq_enable(value);
+  endtask
+
   // Register writes mirrored into the model
   task automatic write_gain(int entry, logic [31:0] value);
     ahb_write(GAIN_BASE + 12'(4 * entry), value);
@@ -798,6 +844,7 @@ module sonar_rx_tb;
     model_hold = 1;
     commit_snapshot = model.shadow.copy();
     commit_start = cycle;
+    if (!model.request_commit()) miss("commit requested while the model holds one pending");
     ahb_write(COMMIT, 32'h1);
     commit_end = cycle;
     commit_ping = raw_ping();
@@ -846,6 +893,7 @@ module sonar_rx_tb;
     end
 
     note($sformatf("commit requested in ping %0d applies at ping %0d", commit_ping, target));
+    if (clear) model.commit_applied();
     model.commit(target, commit_snapshot);
     model_hold = 0;
     drain_model();
@@ -1019,7 +1067,7 @@ module sonar_rx_tb;
     expect_error(1, CTRL, 32'h0000_0500);
     expect_error(1, NCO_FREQ, ~frequency);
     expect_error(1, COEF_BASE + 12'd8, 32'h1234_5678);
-    expect_error(1, COMMIT, 32'h1);
+    refused_commit();
     expect_read(CTRL, ctrl_value, 32'h0000_1F01);
     expect_read(NCO_FREQ, frequency);
     expect_read(COEF_BASE + 12'd8, {16'(model.shadow.coef_im[2]), 16'(model.shadow.coef_re[2])});
@@ -1138,6 +1186,7 @@ module sonar_rx_tb;
     expect_read(TILE_COUNT, 32'd128, 32'hFF);
     expect_read(PING_COUNT, 32'h0, 32'hFF);
     expect_read(COMMIT, 32'h0, 32'h1);
+    expect_read(IRQ_STATUS, model.irq_status_word());
 
     // Recover with a fresh ping, writing only the first two taps
     // The other taps must come from the cleared shadow words. The small taps and shift let one stray
@@ -1215,11 +1264,12 @@ module sonar_rx_tb;
     fixed_offset = 50;
     set_up(0, 2, 0, 16, 12000);
     for (int k = 0; k < 12; k++) write_gain(200 + k, 32'(k));
-    ahb_write(IRQ_ENABLE, 32'h4);
+    write_irq_enable(32'h4);
 
     // A long frame in the warm-up sets FRAME_ERROR for the interrupt
     request_commit();
     plan_ping(10, FIXED, '{-1, -1, -1, -1}, '{3, -1, -1, -1});
+    model.irq_cycle(4'b0100);
     plan_ping(2 * 128 + 8, FIXED);
     await_commit(target, 2);
     if (fabric_irq !== 1'b1) miss("fabric_irq low with FRAME_ERROR enabled");
@@ -1267,7 +1317,8 @@ module sonar_rx_tb;
     expect_read(GAIN_BASE + 12'(4 * 220), 32'h0005_5AA5);
 
     // Settings stay and the interrupt comes back
-    expect_read(IRQ_ENABLE, 32'h4, 32'h7);
+    expect_read(IRQ_ENABLE, model.irq_enable_word());
+    expect_read(IRQ_STATUS, model.irq_status_word());
     expect_read(TILE_COUNT, 32'h2, 32'hFF);
     wait_cycles(20);
     if (fabric_irq !== 1'b1) miss("fabric_irq did not return after ahb_hresetn");
@@ -1289,15 +1340,17 @@ module sonar_rx_tb;
     ahb_write(GAIN_SHIFT, 32'h7);
     ahb_write(TILE_FIRST, 32'hFFF);
     ahb_write(TILE_COUNT, 32'd127);
-    ahb_write(IRQ_ENABLE, 32'h7);
+    write_irq_enable(32'hF);
     for (int k = 0; k < MAX_TAPS; k++) ahb_write(COEF_BASE + 12'(4 * k), loaded_coef(k));
     write_gain(255, 32'hFEDC_BA98);
 
     plan_ping(2, FIXED, '{0, 0, 0, 0});
     wait_stream();
     wait_cycles(60);
+    model.irq_cycle(4'b0100);
 
     // Request a commit that no later round serves, so PENDING stays 1
+    if (!model.request_commit()) miss("model refuses the commit of load_registers");
     ahb_write(COMMIT, 32'h1);
   endtask
 
@@ -1307,13 +1360,13 @@ module sonar_rx_tb;
     misses_before = misses;
 
     expect_read(CTRL, loaded ? 32'h0000_1001 : 32'h0000_0F00, 32'h0000_1F01);
-    expect_read(COMMIT, 32'(loaded), 32'h1);
+    expect_read(COMMIT, 32'(model.pending), 32'h1);
     expect_read(NCO_FREQ, loaded ? 32'hFFFF_FFFF : 32'h0);
     expect_read(GAIN_SHIFT, loaded ? 32'h7 : 32'h0, 32'h7);
     expect_read(TILE_FIRST, loaded ? 32'hFFF : 32'h0, 32'hFFF);
     expect_read(TILE_COUNT, loaded ? 32'd127 : 32'h0, 32'hFF);
-    expect_read(IRQ_STATUS, loaded ? 32'h4 : 32'h0, 32'h7);
-    expect_read(IRQ_ENABLE, loaded ? 32'h7 : 32'h0, 32'h7);
+    expect_read(IRQ_STATUS, model.irq_status_word());
+    expect_read(IRQ_ENABLE, model.irq_enable_word());
     expect_read(TILE_SKIPS, 32'h0, 32'hFFFF);
     expect_read(TILE_ABANDONS, 32'h0, 32'hFFFF);
     expect_read(FRAME_ERRORS, loaded ? 32'h0101_0101 : 32'h0);
@@ -1321,7 +1374,7 @@ module sonar_rx_tb;
     for (int k = 0; k < MAX_TAPS; k++) expect_read(COEF_BASE + 12'(4 * k), loaded ? loaded_coef(k) : 32'h0);
 
     if (video_tvalid !== 1'b0) miss($sformatf("video_tvalid %b %s", video_tvalid, when));
-    if (fabric_irq !== loaded) miss($sformatf("fabric_irq %b %s", fabric_irq, when));
+    if (fabric_irq !== model.irq_line()) miss($sformatf("fabric_irq %b %s", fabric_irq, when));
     if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
       miss($sformatf("hreadyout %b hresp %b %s", ahb_hreadyout, ahb_hresp, when));
     note($sformatf("%s every register read %s", when, misses == misses_before ? "as expected" : "with misses"));
@@ -1467,7 +1520,7 @@ module sonar_rx_tb;
     skew = '{0, 30, 60, 90};
     fixed_offset = 20;
     set_up(0, 5, 2, 16, 12000);
-    ahb_write(IRQ_ENABLE, 32'h1);
+    write_irq_enable(32'h1);
 
     video_tready = 1'b0;
     request_commit();
@@ -1485,6 +1538,8 @@ module sonar_rx_tb;
     ahb_read(IRQ_STATUS, data);
     if (data[0] !== 1'b1) miss("IRQ_STATUS.SKIP not set");
     if (fabric_irq !== 1'b1) miss("fabric_irq low with SKIP enabled");
+    model.irq_cycle(4'b0001);
+    expect_read(IRQ_STATUS, model.irq_status_word());
 
     note("video_tready random from here");
     ready_percent = 60;
@@ -1500,8 +1555,8 @@ module sonar_rx_tb;
     expect_read(TILE_SKIPS, 32'h2, 32'hFFFF);
 
     // Clear the interrupt
-    ahb_write(IRQ_STATUS, 32'h1);
-    expect_read(IRQ_STATUS, 32'h0, 32'h7);
+    write_irq_status(32'h1);
+    expect_read(IRQ_STATUS, model.irq_status_word());
     wait_cycles(20);
     if (fabric_irq !== 1'b0) miss("fabric_irq high after clearing SKIP");
   endtask
@@ -1514,7 +1569,7 @@ module sonar_rx_tb;
     skew = '{0, 43, 87, 130};
     fixed_offset = 70;
     set_up(0, 2, 0, 16, 12000);
-    ahb_write(IRQ_ENABLE, 32'h2);
+    write_irq_enable(32'h2);
 
     // Ping 2 abandons tile 1; ping 3 is one tile with slice 0 leading slice 3 by 130 cycles
     request_commit();
@@ -1535,7 +1590,9 @@ module sonar_rx_tb;
     ahb_read(IRQ_STATUS, data);
     if (data[1] !== 1'b1) miss("IRQ_STATUS.ABANDON not set");
     if (fabric_irq !== 1'b1) miss("fabric_irq low with ABANDON enabled");
-    ahb_write(IRQ_STATUS, 32'h2);
+    model.irq_cycle(4'b0010);
+    expect_read(IRQ_STATUS, model.irq_status_word());
+    write_irq_status(32'h2);
     note("short ping abandoned tile 1 of ping 2");
 
     // Stop at ping 5, requested in ping 3; two small taps for ping 7 go with it
@@ -1570,7 +1627,7 @@ module sonar_rx_tb;
     skew = '{0, 25, 50, 75};
     fixed_offset = 5;
     set_up(0, 1, 0, 16, 12000);
-    ahb_write(IRQ_ENABLE, 32'h4);
+    write_irq_enable(32'h4);
 
     // Stop stream 1 after element 20 in the first dump of the unprocessed ping 1. The FIR skips
     // each entry of that ping as it comes, so the dump of range 2 finds its entries read: no overrun.
@@ -1598,18 +1655,19 @@ module sonar_rx_tb;
     ahb_read(IRQ_STATUS, data);
     if (data[2] !== 1'b1) miss("IRQ_STATUS.FRAME_ERROR not set");
     if (fabric_irq !== 1'b1) miss("fabric_irq low with FRAME_ERROR enabled");
+    model.irq_cycle(4'b0100);
     note("frame errors counted per slice");
 
     // Clear SKIP and ABANDON only
-    ahb_write(IRQ_STATUS, 32'h3);
+    write_irq_status(32'h3);
     ahb_read(IRQ_STATUS, data);
     if (data[2] !== 1'b1) miss("IRQ_STATUS.FRAME_ERROR cleared by a write with bit 2 clear");
     wait_cycles(20);
     if (fabric_irq !== 1'b1) miss("fabric_irq low after clearing SKIP and ABANDON only");
     note("FRAME_ERROR kept through a write of the other bits");
 
-    ahb_write(IRQ_STATUS, 32'h4);
-    expect_read(IRQ_STATUS, 32'h0, 32'h7);
+    write_irq_status(32'h4);
+    expect_read(IRQ_STATUS, model.irq_status_word());
     wait_cycles(20);
     if (fabric_irq !== 1'b0) miss("fabric_irq high after clearing FRAME_ERROR");
 
@@ -1636,8 +1694,8 @@ module sonar_rx_tb;
     expect_read(GAIN_SHIFT, 32'h0, 32'h7);
     expect_read(TILE_FIRST, 32'h0, 32'hFFF);
     expect_read(TILE_COUNT, 32'h0, 32'hFF);
-    expect_read(IRQ_STATUS, 32'h0, 32'h7);
-    expect_read(IRQ_ENABLE, 32'h0, 32'h7);
+    expect_read(IRQ_STATUS, model.irq_status_word());
+    expect_read(IRQ_ENABLE, model.irq_enable_word());
     expect_read(TILE_SKIPS, 32'h0, 32'hFFFF);
     expect_read(TILE_ABANDONS, 32'h0, 32'hFFFF);
     expect_read(FRAME_ERRORS, 32'h0);
@@ -1658,8 +1716,8 @@ module sonar_rx_tb;
       expect_read(TILE_FIRST, value, 32'hFFF);
       ahb_write(TILE_COUNT, pass ? 32'd128 : 32'd85);
       expect_read(TILE_COUNT, pass ? 32'd128 : 32'd85, 32'hFF);
-      ahb_write(IRQ_ENABLE, value);
-      expect_read(IRQ_ENABLE, value, 32'h7);
+      write_irq_enable(value);
+      expect_read(IRQ_ENABLE, model.irq_enable_word());
     end
     for (int k = 0; k < MAX_TAPS; k++) write_coef(k, 32'hC0DE_0000 | 32'(k * 1237));
     for (int k = 0; k < MAX_TAPS; k++) expect_read(COEF_BASE + 12'(4 * k), 32'hC0DE_0000 | 32'(k * 1237));
@@ -1707,6 +1765,7 @@ module sonar_rx_tb;
     expect_pair('{1, 0}, '{TILE_FIRST, TILE_FIRST}, '{32'h0000_0456, 32'h0000_0456});
     expect_pair('{0, 1}, '{TILE_FIRST, TILE_FIRST}, '{32'h0000_0456, 32'h0000_0789});
     expect_pair('{1, 1}, '{TILE_FIRST, IRQ_ENABLE}, '{32'h0000_0ABC, 32'h0000_0002});
+    model.write_irq_enable(32'h2);
     expect_pair('{0, 0}, '{GAIN_BASE + 12'd8, IRQ_ENABLE}, '{32'h1234_0000 ^ 32'(2 * 40503), 32'h2});
     expect_pair('{0, 0}, '{TILE_FIRST, GAIN_BASE + 12'd12}, '{32'h0000_0ABC, 32'h1234_0000 ^ 32'(3 * 40503)});
     note("back-to-back transfers");
@@ -1721,8 +1780,9 @@ module sonar_rx_tb;
     expect_error(1, CTRL, 32'h0);
     expect_error(1, NCO_FREQ, 32'h0);
     expect_error(1, COEF_BASE + 12'h0A4, 32'h0);
-    expect_error(1, COMMIT, 32'h1);
+    refused_commit();
     expect_read(CTRL, 32'h0000_1001, 32'h0000_1F01);
+    expect_read(IRQ_STATUS, model.irq_status_word());
     note("PENDING holds off shadow writes");
 
     plan_ping(10, FIXED);
@@ -1741,9 +1801,12 @@ module sonar_rx_tb;
     note("gain curve rewritten during processing");
 
     // Interrupt enables and counter clear
-    ahb_write(IRQ_ENABLE, 32'h7);
-    ahb_write(IRQ_STATUS, 32'h7);
-    expect_read(IRQ_STATUS, 32'h0, 32'h7);
+    write_irq_enable(32'hFFFF_FFFF);
+    wait_cycles(20);
+    if (fabric_irq !== model.irq_line())
+      miss($sformatf("fabric_irq %b with every cause enabled after a commit", fabric_irq));
+    write_irq_status(32'hFFFF_FFFF);
+    expect_read(IRQ_STATUS, 32'h0);
     if (fabric_irq !== 1'b0) miss("fabric_irq high with IRQ_STATUS clear");
     ahb_write(COUNT_CLEAR, 32'h1);
     expect_read(PING_COUNT, 32'd2, 32'hFF);
@@ -1753,6 +1816,242 @@ module sonar_rx_tb;
     if (tiles_checked != 1) miss($sformatf("%0d tiles checked, expected 1", tiles_checked));
   endtask
 
+  // Bus edges placed against data path cycles
+  localparam longint FABRIC_PERIOD_PS = 20000;
+  localparam int PROBE_READ = 0;
+  localparam int PROBE_CLEAR = 1;
+  localparam int PROBE_COMMIT = 2;
+
+  string probe_pattern;
+  int fall_offset;
+
+  // Value of cycle at a later time
+  function automatic longint cycle_at(longint time_ps);
+    return cycle + (time_ps - sonar_edge_ps) / sonar_period_ps;
+  endfunction
+
+  function automatic longint bus_edge_time(longint bus_edge);
+    return fabric_edge_ps + (bus_edge - fabric_edges) * FABRIC_PERIOD_PS;
+  endfunction
+
+  // The bus edge that falls in data path cycle target, or -1 for none
+  function automatic longint bus_edge_in(longint target);
+    longint start_ps;
+    longint bus_edge;
+    start_ps = sonar_edge_ps + (target - cycle) * sonar_period_ps;
+    bus_edge = fabric_edges + (start_ps - fabric_edge_ps) / FABRIC_PERIOD_PS + 1;
+    return cycle_at(bus_edge_time(bus_edge)) == target ? bus_edge : -1;
+  endfunction
+
+  // Data path edges from a bus edge, moved by shift_ps, to each of the next four. Two accesses whose address
+  // phases end on bus edges of the same pattern reach the register file the same number of cycles after them.
+  function automatic string edge_pattern(longint bus_edge, longint shift_ps = 0);
+    string pattern;
+    longint base;
+    pattern = "";
+    base = cycle_at(bus_edge_time(bus_edge) + shift_ps);
+    for (int j = 1; j <= 4; j++)
+      pattern = {pattern, $sformatf(" %0d", cycle_at(bus_edge_time(bus_edge + j) + shift_ps) - base)};
+    return pattern;
+  endfunction
+
+  // The clocks drift by 4 ps in 100 ns, so take as the probe pattern one that holds 0.1 ns either side
+  function automatic bit pattern_fits(longint bus_edge);
+    if (probe_pattern != "") return edge_pattern(bus_edge) == probe_pattern;
+    return edge_pattern(bus_edge, -100) == edge_pattern(bus_edge, 100);
+  endfunction
+
+  // Request a commit and plan a round of two frames and the ping that applies it. The applying ping is
+  // delayed by a few cycles so that the bus edge offset cycles after its last mark has the probe pattern.
+  task automatic start_trial(int offset, output longint bus_edge, output longint mark, output int ping);
+    int pad;
+    int latest;
+
+    latest = 0;
+    foreach (skew[s]) if (skew[s] > latest) latest = skew[s];
+    request_commit();
+    ping = raw_ping() + 2;
+    plan_ping(2, FIXED);
+    for (pad = 0; pad < 100; pad++) begin
+      mark = plan_slot + pad + latest + fixed_offset;
+      bus_edge = bus_edge_in(mark + offset);
+      if (bus_edge >= 0 && pattern_fits(bus_edge)) break;
+    end
+    if (pad == 100) miss($sformatf("no bus edge of pattern%s near offset %0d", probe_pattern, offset));
+    if (probe_pattern == "") probe_pattern = edge_pattern(bus_edge);
+    plan_slot += pad;
+    plan_ping(4, FIXED);
+    if (planned_last_marks[$] != mark) miss("applying ping not at its planned cycle");
+  endtask
+
+  // End the address phase of one access on a given bus edge
+  task automatic probe(int kind, longint bus_edge, output logic [31:0] data, output bit error);
+    wait (fabric_edges >= bus_edge - 2);
+    case (kind)
+      PROBE_READ:  ahb_access(0, COMMIT, 32'h0, 3'd2, data, error);
+      PROBE_CLEAR: ahb_access(1, IRQ_STATUS, 32'h8, 3'd2, data, error);
+      default:     ahb_access(1, COMMIT, 32'h1, 3'd2, data, error);
+    endcase
+    if (address_ps != bus_edge_time(bus_edge))
+      miss($sformatf("address phase ended at %0d ps, planned at %0d ps", address_ps, bus_edge_time(bus_edge)));
+  endtask
+
+  // Wait for the commit, compare APPLIED and fabric_irq with the model, then clear APPLIED
+  task automatic finish_trial(int ping, string when);
+    int target;
+    await_commit(target, ping);
+    expect_irq(when);
+    if (model.irq_status[3]) begin
+      write_irq_status(32'h8);
+      expect_irq({when, " and the clear"});
+    end
+  endtask
+
+  // Test: applied
+  task automatic test_applied();
+    longint bus_edge;
+    longint mark;
+    int ping;
+    int target;
+    int offset;
+    int low;
+    int high;
+    logic [31:0] data;
+    bit error;
+
+    skew = '{0, 40, 90, 130};
+    fixed_offset = 20;
+    probe_pattern = "";
+    expect_irq("after reset");
+    write_irq_enable(32'hFFFF_FFFF);
+    expect_read(IRQ_ENABLE, model.irq_enable_word());
+    write_irq_enable(32'h7);
+
+    // Find the first offset from the last mark of the applying ping at which COMMIT reads 0, since the
+    // bridge latency is not fixed. A write at that offset lands in the cycle in which PENDING falls.
+    // Start with reads every 15 bus cycles while the first commit is applied.
+    start_trial(320, bus_edge, mark, ping);
+    low = -1;
+    high = -1;
+    for (int polls = 0; polls < 20 && high < 0; polls++) begin
+      offset = int'(cycle_at(bus_edge_time(bus_edge)) - mark);
+      probe(PROBE_READ, bus_edge, data, error);
+      if (error) miss("read of COMMIT got ERROR");
+      if (data[0]) low = offset;
+      else high = offset;
+      bus_edge += 15;
+      while (!pattern_fits(bus_edge)) bus_edge++;
+    end
+    await_commit(target, ping);
+    expect_irq("with APPLIED set and only bits 2:0 enabled");
+    write_irq_enable(32'h8);
+    expect_irq("with only APPLIED enabled");
+    write_irq_status(32'hFFFF_FFFF);
+    expect_irq("after clearing APPLIED");
+    if (low < 0 || high < 0) begin
+      miss($sformatf("COMMIT read %s at every offset", low < 0 ? "0" : "1"));
+      return;
+    end
+
+    // Narrow the fall of PENDING down to one cycle, one commit for each read
+    while (high - low > 1) begin
+      offset = (low + high) / 2;
+      start_trial(offset, bus_edge, mark, ping);
+      probe(PROBE_READ, bus_edge, data, error);
+      if (data[0]) low = offset;
+      else high = offset;
+      finish_trial(ping, $sformatf("after a commit with COMMIT read at offset %0d", offset));
+    end
+    fall_offset = high;
+    note($sformatf("COMMIT reads 0 from offset %0d after the last mark, bus edge pattern%s", fall_offset,
+                   probe_pattern));
+
+    // Clear APPLIED in the cycle before the fall of PENDING, in the same cycle and in the cycle after
+    for (int delta = -1; delta <= 1; delta++) begin
+      start_trial(fall_offset + delta, bus_edge, mark, ping);
+      probe(PROBE_CLEAR, bus_edge, data, error);
+      if (error) miss("write of IRQ_STATUS got ERROR");
+      if (delta < 0) begin
+        model.write_irq_status(32'h8);
+      end else if (delta == 0) begin
+        model.commit_applied(4'h8);
+      end else begin
+        model.commit_applied();
+        model.write_irq_status(32'h8);
+      end
+      finish_trial(ping, $sformatf("after a clear %0d cycles from the fall of PENDING", delta));
+    end
+    note("APPLIED cleared in the cycles around the fall of PENDING");
+
+    // Write COMMIT while pending, once early and once in the cycle before the fall
+    start_trial(fall_offset - 1, bus_edge, mark, ping);
+    refused_commit();
+    expect_read(COMMIT, 32'h1, 32'h1);
+    expect_read(IRQ_STATUS, model.irq_status_word());
+    probe(PROBE_COMMIT, bus_edge, data, error);
+    if (error == model.request_commit())
+      miss($sformatf("write of COMMIT in the cycle before the fall of PENDING got %s", error ? "ERROR" : "OKAY"));
+
+    // Let a commit that was wrongly started end
+    if (!error) begin
+      plan_ping(2, FIXED);
+      plan_ping(4, FIXED);
+    end
+    finish_trial(ping, "after a commit with two refused COMMIT writes");
+
+    // No second commit follows
+    plan_ping(2, FIXED);
+    plan_ping(4, FIXED);
+    wait_stream();
+    wait_cycles(100);
+    expect_read(COMMIT, 32'h0, 32'h1);
+    expect_irq("two pings after the refused COMMIT writes");
+    note("refused COMMIT writes start nothing and set nothing");
+
+    // Hold the bus reset from about 30 cycles before the fall until well after it
+    start_trial(fall_offset, bus_edge, mark, ping);
+    while (cycle < mark + fall_offset - 30) @(posedge sonar_clk);
+    @(posedge fabric_clk);
+    #1;
+    ahb_hresetn = 1'b0;
+    repeat (36) @(posedge fabric_clk);
+    #1;
+    ahb_hresetn = 1'b1;
+    ahb_access(0, COMMIT, 32'h0, 3'd2, data, error, 1);
+    if (error || data[0] !== 1'b0)
+      miss($sformatf("first read of COMMIT after ahb_hresetn: %s, %h", error ? "ERROR" : "OKAY", data));
+    model.commit_applied();
+    if (fabric_irq !== model.irq_line())
+      miss($sformatf("fabric_irq %b after ahb_hresetn with APPLIED set during it", fabric_irq));
+    finish_trial(ping, "after ahb_hresetn across the fall of PENDING");
+    note("commit applied during ahb_hresetn, APPLIED and its enable kept");
+
+    // Leave APPLIED of one commit set, then reset the data path about 60 cycles before the fall of the
+    // next, when slices 0 and 1 have applied it
+    start_trial(fall_offset, bus_edge, mark, ping);
+    await_commit(target, ping);
+    expect_irq("before sonar_rst_n");
+    start_trial(fall_offset, bus_edge, mark, ping);
+    while (cycle < mark + fall_offset - 60) @(posedge sonar_clk);
+    #1.1;
+    sonar_rst_n = 1'b0;
+    schedule_reset();
+    #200.0;
+    @(posedge sonar_clk);
+    #1;
+    sonar_rst_n = 1'b1;
+    repeat (8) @(posedge fabric_clk);
+    expect_read(COMMIT, 32'h0, 32'h1);
+    expect_irq("after sonar_rst_n in the middle of a commit");
+    plan_ping(2, FIXED);
+    plan_ping(4, FIXED);
+    wait_stream();
+    wait_cycles(100);
+    expect_read(COMMIT, 32'h0, 32'h1);
+    expect_irq("two pings after sonar_rst_n");
+    note("commit dropped by sonar_rst_n, APPLIED not set");
+  endtask
+
   // Run one test
   initial begin
     realtime limit_us;
@@ -1811,6 +2110,7 @@ module sonar_rx_tb;
       "limits":       test_limits();
       "frame_error":  test_frame_error();
       "registers":    test_registers();
+      "applied":      test_applied();
       default:        miss({"unknown test ", test_name});
     endcase
 
