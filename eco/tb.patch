--- a/tb/sbs_tb.sv	2026-12-23 12:59:22.755876788 +0000
+++ b/tb/sbs_tb.sv	2026-12-23 12:59:22.758781726 +0000
@@ -22,6 +22,7 @@
   localparam logic [15:0] ADDR_LOOP_MEAN    = 16'h0009;
   localparam logic [15:0] ADDR_LOOP_WEIGHT  = 16'h000A;
   localparam logic [15:0] ADDR_LOAD_COUNT   = 16'h000B;
+  localparam logic [15:0] ADDR_DELAY_WINDOW = 16'h000C;
   localparam logic [15:0] ADDR_COEF         = 16'h1000;
   localparam logic [15:0] ADDR_GAIN         = 16'h2000;
 
@@ -43,6 +44,7 @@
 
   localparam logic [31:0] RESET_DELAY       = 512;
   localparam logic [31:0] RESET_THRESHOLD   = 32'h0000_1000;
+  localparam logic [31:0] RESET_WINDOW      = 32'h03FF_0000;
 
   // Tolerance of a converged delay in steps of 1/64 sample. The reference
   // model, fed the bench's comb content with random line phases, wanders
@@ -681,6 +683,12 @@
       fail($sformatf("DELAY write counted %0d loads", count_after[15:0] - count_before[15:0]));
   endtask
 
+  // Only where no FIT can end before the read, or the flag may be set again
+  task automatic clear_window_flag();
+    reg_write(ADDR_STATUS, 32'h40);
+    reg_expect(ADDR_STATUS, 32'h40, 32'h0);
+  endtask
+
   // ==========================================================================
   // Tables
   // ==========================================================================
@@ -689,6 +697,7 @@
   logic [63:0] coef_loaded [64];
   logic [31:0] gain_loaded [256];
   bit          tables_valid;
+  logic [31:0] window_loaded;
 
   // Writes every word after a clk_smp reset, else only the words that differ
   task automatic load_tables();
@@ -785,6 +794,7 @@
     rst_smp_n = 1'b0;
     rst_ring_n = 1'b0;
     tables_valid = 0;
+    window_loaded = RESET_WINDOW;
     #(smp_period * 3.0);
     smp_reset_settled = 1;
     sbs_sram_pkg::judging = 1;
@@ -819,6 +829,7 @@
     #(delay_ns);
     rst_smp_n = 1'b0;
     tables_valid = 0;
+    window_loaded = RESET_WINDOW;
     #(width_ns);
     rst_smp_n = 1'b1;
   endtask
@@ -868,6 +879,11 @@
   int          scenario_writes;
   int          scenario_write_line [8];
   int          scenario_write_delay [8];
+  logic [31:0] scenario_window;
+  bit          scenario_window_flag;
+  bit          scenario_fit_known;
+  logic [15:0] scenario_mean;
+  logic [31:0] scenario_weight;
 
   task automatic timed_write(input int line, input int delay);
     scenario_write_line[scenario_writes] = line;
@@ -884,6 +900,9 @@
     scenario_loads = 0;
     scenario_final_delay = -1;
     scenario_low_weight = 0;
+    scenario_window = RESET_WINDOW;
+    scenario_window_flag = 0;
+    scenario_fit_known = 0;
     case (name)
       "holes": scenario_delay = 1023;
       "delays": begin
@@ -910,6 +929,29 @@
         scenario_threshold = 32'hA0;
         scenario_low_weight = 1;
       end
+      "window": begin
+        scenario_closed = 1;
+        scenario_frames = 8;
+        scenario_threshold = 32'h10;
+        scenario_loads = 2;
+        scenario_final_delay = 400;
+        scenario_window = 32'h0258_0190;
+        scenario_window_flag = 1;
+        scenario_fit_known = 1;
+        scenario_mean = 16'd407;
+        scenario_weight = 32'd223;
+      end
+      "window_empty": begin
+        scenario_closed = 1;
+        scenario_frames = 8;
+        scenario_threshold = 32'h10;
+        scenario_final_delay = 512;
+        scenario_window = 32'h0190_0258;
+        scenario_window_flag = 1;
+        scenario_fit_known = 1;
+        scenario_mean = 16'd1287;
+        scenario_weight = 32'd230;
+      end
       default: ;
     endcase
     if (scenario_writes > 0) begin
@@ -937,6 +979,16 @@
     reg_write(ADDR_INT_FRAMES, scenario_frames);
     reg_write(ADDR_WAIT_FRAMES, 32'h0);
     reg_write(ADDR_THRESHOLD, scenario_threshold);
+
+    // DELAY_WINDOW is written only when it differs, so that runs without a
+    // window never address it
+    if (scenario_window != window_loaded) begin
+      reg_write(ADDR_DELAY_WINDOW, scenario_window);
+      reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, scenario_window);
+      window_loaded = scenario_window;
+    end
+    if (scenario_closed) clear_window_flag();
+
     if (scenario_closed) judge_fits(scenario_frames);
     reg_write(ADDR_LOOP_CTRL, {31'b0, scenario_closed});
   endtask
@@ -989,6 +1041,12 @@
     if (data[2] != scenario_low_weight)
       fail($sformatf("%s: low weight flag %0b, expected %0b", name, data[2], scenario_low_weight));
     if (data[3]) fail($sformatf("%s: cross-spectrum saturation flagged", name));
+    if (data[6] != scenario_window_flag)
+      fail($sformatf("%s: window flag %0b, expected %0b", name, data[6], scenario_window_flag));
+    if (scenario_fit_known) begin
+      reg_expect(ADDR_LOOP_MEAN, 32'hFFFF, 32'(scenario_mean));
+      reg_expect(ADDR_LOOP_WEIGHT, 32'hFFFF_FFFF, scenario_weight);
+    end
     if (scenario_closed && sbs_sram_pkg::fits_checked - fits_before < (scenario_loads > 0 ? scenario_loads : 1))
       fail($sformatf("%s: %0d fits judged at the cross-spectrum banks", name, sbs_sram_pkg::fits_checked - fits_before));
 
@@ -1016,6 +1074,14 @@
     end
   endtask
 
+  task automatic run_loop_vectors();
+    vector_run("loop", "balanced");
+    vector_prepare("window", 0);
+    vector_play("window");
+    vector_prepare("window_empty", 0);
+    vector_play("window_empty");
+  endtask
+
   // ==========================================================================
   // Runs
   // ==========================================================================
@@ -1187,6 +1253,7 @@
     if (delay_now[9:0] != delay[9:0]) fail("delay changed with equal sideband power");
     if (!status[2]) fail($sformatf("low weight not reported with equal sideband power, STATUS %08h weight %0d", status, weight));
     $display("loop: equal-power weight %0d", weight);
+    window_limits();
   endtask
 
   // DR-2: M = 1 and M = 2 with WAIT = 0
@@ -1229,6 +1296,7 @@
     if (magnitude(real'(waited - period) - 24.0 * 256.0) > 2.0 * 256.0)
       fail($sformatf("WAIT_FRAMES 24: %0d cycles a load, against %0d with WAIT_FRAMES 0", waited, period));
     $display("loop_fast: %0d cycles a load with WAIT_FRAMES 24, %0d with 0", waited, period);
+    window_cases();
   endtask
 
   // Mean spacing in clk_smp cycles of the next loads, from LOAD_COUNT
@@ -1255,6 +1323,287 @@
   endtask
 
   // ------------------------------------------------------------------------
+  // Delay window
+  // ------------------------------------------------------------------------
+  // One-sided comb whose ideal delay is `delay` steps, which may lie outside
+  // 0 to 1,023. The old comb is flushed from the pipeline before the caller
+  // closes the loop, so that the first fit sees the new content only.
+  task automatic comb_for_delay(input real delay);
+    comb_setup(16, comb_one_sided, (512.0 - delay) / 64.0, 0);
+    wait_smp(1024);
+  endtask
+
+  // STATUS shows phase 0 as soon as the loop is open, also while a FIT in
+  // progress completes, so settle_cycles must cover a whole FIT (about
+  // 4,800 cycles) wherever one can be running.
+  task automatic open_loop(input int settle_cycles);
+    logic [31:0] status;
+    int          reads;
+    sbs_sram_pkg::bank_check = 0;
+    reg_write(ADDR_LOOP_CTRL, 32'h0);
+    wait_smp(settle_cycles);
+    reads = 0;
+    do begin
+      reg_read(ADDR_STATUS, status);
+      reads++;
+      if (reads > 60) fail($sformatf("loop phase not idle after opening the loop, STATUS %08h", status));
+    end while (status[5:4] != 2'd0);
+  endtask
+
+  task automatic close_loop(input int frames, output logic [31:0] count_start);
+    reg_read(ADDR_LOAD_COUNT, count_start);
+    judge_fits(frames);
+    reg_write(ADDR_LOOP_CTRL, 32'h1);
+  endtask
+
+  task automatic wait_fit_phase();
+    logic [31:0] status;
+    longint      limit;
+    limit = smp_cycles + 12000;
+    do begin
+      if (smp_cycles > limit) fail("loop phase FIT not seen in STATUS");
+      reg_read(ADDR_STATUS, status);
+    end while (status[5:4] != 2'd2);
+  endtask
+
+  // Polls STATUS through the next FIT. Bit 6 changes in the cycle in which
+  // the phase leaves FIT, so every read up to then must show flag_before;
+  // after is the first read with the phase out of FIT.
+  task automatic watch_fit(input bit flag_before, output logic [31:0] after);
+    logic [31:0] status;
+    longint      limit;
+    bit          fitting;
+    limit = smp_cycles + 12000;
+    fitting = 0;
+    forever begin
+      if (smp_cycles > limit) fail("no FIT ended within 12000 cycles");
+      reg_read(ADDR_STATUS, status);
+      if (status[5:4] == 2'd2) fitting = 1;
+      else if (fitting) break;
+      if (status[6] != flag_before)
+        fail($sformatf("STATUS %08h before the FIT ended, window flag expected %0b", status, flag_before));
+    end
+    after = status;
+  endtask
+
+  // Waits until exactly `loads` loads followed count_start; returns DELAY
+  task automatic wait_loads(input logic [31:0] count_start, input int loads, output int delay);
+    logic [31:0] count;
+    logic [31:0] data;
+    longint      limit;
+    limit = smp_cycles + 8000 * loads;
+    do begin
+      if (smp_cycles > limit) fail($sformatf("%0d of %0d loads in %0d cycles", count[15:0] - count_start[15:0], loads, 8000 * loads));
+      reg_read(ADDR_LOAD_COUNT, count);
+    end while (int'(count[15:0] - count_start[15:0]) < loads);
+    if (int'(count[15:0] - count_start[15:0]) != loads)
+      fail($sformatf("%0d loads where %0d were expected", count[15:0] - count_start[15:0], loads));
+    reg_read(ADDR_DELAY, data);
+    delay = int'(data[9:0]);
+  endtask
+
+  // Limited and low-weight fits with targets beyond the delay range, at
+  // M = 1 and LOOP_SHIFT 0 so that each fit loads its whole target
+  task automatic window_limits();
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] data;
+    int          delay;
+    open_loop(6000);
+    reg_write(ADDR_INT_FRAMES, 1);
+    reg_write(ADDR_THRESHOLD, 4);
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, RESET_WINDOW);
+
+    // target 4224 with the reset window: 1,023 is loaded, and a target
+    // narrower than 14 bits would wrap to a negative value and load 0
+    set_delay(10'd1000);
+    clear_window_flag();
+    comb_for_delay(4224.0);
+    close_loop(1, count);
+    watch_fit(0, status);
+    if (!status[6]) fail($sformatf("window flag clear as the phase left a limited FIT, STATUS %08h", status));
+    wait_loads(count, 1, delay);
+    if (delay != 1023) fail($sformatf("target 4224 with the reset window loaded %0d, expected 1023", delay));
+    open_loop(0);
+
+    // STATUS bit 6 is sticky and cleared only by a 1 in data bit 6
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h41);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFBF);
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h41);
+    reg_write(ADDR_STATUS, 32'h40);
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h01);
+
+    // target -100 from delay 10 loads the lower bound 0, not the upper
+    set_delay(10'd10);
+    comb_for_delay(-100.0);
+    close_loop(1, count);
+    watch_fit(0, status);
+    if (!status[6]) fail($sformatf("window flag clear after a fit with target -100, STATUS %08h", status));
+    wait_loads(count, 1, delay);
+    if (delay != 0) fail($sformatf("target -100 with the reset window loaded %0d, expected 0", delay));
+    open_loop(0);
+
+    // window 512 to 1,023 holds target 700, which is loaded as it is
+    reg_write(ADDR_DELAY_WINDOW, 32'h03FF_0200);
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h03FF_0200);
+    set_delay(10'd600);
+    clear_window_flag();
+    comb_for_delay(700.0);
+    close_loop(1, count);
+    watch_fit(0, status);
+    if (status[6]) fail($sformatf("window flag set by target 700 inside 512 to 1023, STATUS %08h", status));
+    wait_loads(count, 1, delay);
+    if (magnitude(real'(delay) - 700.0) > real'(DELAY_TOLERANCE))
+      fail($sformatf("target 700 inside 512 to 1023 loaded %0d", delay));
+    open_loop(0);
+
+    // low weight: the window is not compared and nothing is loaded
+    reg_write(ADDR_DELAY_WINDOW, 32'h0258_01F4);
+    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
+    clear_window_flag();
+    reg_read(ADDR_DELAY, data);
+    close_loop(1, count);
+    watch_fit(0, status);
+    if (status[6] || !status[2]) fail($sformatf("low-weight fit outside the window: STATUS %08h", status));
+    open_loop(0);
+    reg_expect(ADDR_LOAD_COUNT, 32'hFFFF, count);
+    reg_expect(ADDR_DELAY, 32'h3FF, data);
+    reg_expect(ADDR_STATUS, 32'h44, 32'h04);
+    $display("loop: window limits at 0 and 1023, 512 to 1023 and low weight checked");
+  endtask
+
+  // Window 500 to 600 entered from outside, a window written during a FIT,
+  // the loop opened during a FIT, an empty window and the resets
+  task automatic window_cases();
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] data;
+    logic [31:0] mean;
+    int          delay;
+    int          delay_before;
+    int          fits_before;
+    int          fits_ended;
+    bit          fitting;
+    bit          integrate_after;
+    longint      limit;
+    longint      fit_cycle;
+    open_loop(6000);
+    reg_write(ADDR_WAIT_FRAMES, 0);
+    reg_write(ADDR_INT_FRAMES, 1);
+
+    // DELAY with the loop open is loaded as written outside the window, and
+    // a target inside the window is then loaded as it is
+    reg_write(ADDR_DELAY_WINDOW, 32'h0258_01F4);
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h0258_01F4);
+    set_delay(10'd800);
+    clear_window_flag();
+    comb_for_delay(550.0);
+    close_loop(1, count);
+    watch_fit(0, status);
+    if (status[6]) fail($sformatf("window flag set by target 550 inside 500 to 600, STATUS %08h", status));
+    wait_loads(count, 1, delay);
+    if (magnitude(real'(delay) - 550.0) > real'(DELAY_TOLERANCE))
+      fail($sformatf("target 550 from delay 800 with window 500 to 600 loaded %0d", delay));
+
+    // loop opened during a FIT and DELAY moved to 700 well before the
+    // correction is formed (about 4,500 cycles in): target 700 lies above
+    // the window, so the FIT sets bit 6 and loads nothing
+    wait_fit_phase();
+    fit_cycle = smp_cycles;
+    reg_write(ADDR_LOOP_CTRL, 32'h0);
+    reg_read(ADDR_LOAD_COUNT, count);
+    reg_write(ADDR_DELAY, 32'd700);
+    do begin
+      if (smp_cycles > fit_cycle + 2500) fail("DELAY 700 not applied within 2500 cycles of the FIT start");
+      reg_read(ADDR_DELAY, data);
+    end while (data[9:0] != 10'd700);
+    reg_expect(ADDR_STATUS, 32'h40, 32'h0);
+    wait_smp(int'(fit_cycle + 6000 - smp_cycles));
+    reg_read(ADDR_STATUS, status);
+    if (!status[6] || status[5:4] != 2'd0)
+      fail($sformatf("FIT with target 700 after the loop opened: STATUS %08h", status));
+    reg_expect(ADDR_LOAD_COUNT, 32'hFFFF, count + 1);
+    reg_expect(ADDR_DELAY, 32'h3FF, 32'd700);
+    sbs_sram_pkg::bank_check = 0;
+
+    // from delay 800, target 400 loads the bound nearer to target (500)
+    comb_for_delay(400.0);
+    set_delay(10'd800);
+    clear_window_flag();
+    close_loop(1, count);
+    watch_fit(0, status);
+    if (!status[6]) fail($sformatf("window flag clear after target 400 with window 500 to 600, STATUS %08h", status));
+    wait_loads(count, 1, delay);
+    if (delay != 500) fail($sformatf("target 400 from delay 800 with window 500 to 600 loaded %0d, expected 500", delay));
+
+    // a window written during a FIT reads back at once and is used from the
+    // next FIT on
+    reg_read(ADDR_LOAD_COUNT, count);
+    wait_fit_phase();
+    reg_write(ADDR_DELAY_WINDOW, 32'h02BC_012C);
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h02BC_012C);
+    reg_read(ADDR_STATUS, status);
+    if (status[5:4] != 2'd2) fail($sformatf("FIT over before the window write was read back, STATUS %08h", status));
+    wait_loads(count, 1, delay);
+    if (delay != 500) fail($sformatf("FIT with the window written during it loaded %0d, expected 500", delay));
+    clear_window_flag();
+    wait_loads(count, 2, delay);
+    if (magnitude(real'(delay) - 400.0) > real'(DELAY_TOLERANCE))
+      fail($sformatf("target 400 with window 300 to 700 loaded %0d", delay));
+    reg_expect(ADDR_STATUS, 32'h40, 32'h0);
+
+    // lower above upper: fits pass and load nothing, set bit 6, clear bit 2,
+    // update LOOP_MEAN and go on to the next integration without a LOAD
+    open_loop(0);
+    comb_for_delay(700.0);
+    reg_write(ADDR_DELAY_WINDOW, 32'h00C8_0384);
+    clear_window_flag();
+    reg_read(ADDR_DELAY, data);
+    delay_before = int'(data[9:0]);
+    fits_before = sbs_sram_pkg::fits_checked;
+    close_loop(1, count);
+    fits_ended = 0;
+    fitting = 0;
+    integrate_after = 0;
+    limit = smp_cycles + 16000;
+    while (fits_ended < 2) begin
+      if (smp_cycles > limit) fail($sformatf("%0d fits ended with lower above upper", fits_ended));
+      reg_read(ADDR_STATUS, status);
+      if (status[5:4] == 2'd3) fail($sformatf("phase LOAD with lower above upper, STATUS %08h", status));
+      if (status[5:4] == 2'd2) begin
+        fitting = 1;
+      end else if (fitting) begin
+        fitting = 0;
+        fits_ended++;
+        if (!status[6] || status[2]) fail($sformatf("fit with lower above upper: STATUS %08h", status));
+      end
+      if (fits_ended > 0 && status[5:4] == 2'd1) integrate_after = 1;
+    end
+    if (!integrate_after) fail("no INTEGRATE between fits with lower above upper");
+    reg_expect(ADDR_LOAD_COUNT, 32'hFFFF, count);
+    reg_expect(ADDR_DELAY, 32'h3FF, 32'(delay_before));
+    reg_read(ADDR_LOOP_MEAN, mean);
+    if (magnitude(real'($signed(mean[15:0])) - 8.0 * (real'(delay_before) - 700.0)) > real'(8 * DELAY_TOLERANCE + 32))
+      fail($sformatf("LOOP_MEAN %0d with lower above upper at delay %0d, target 700", $signed(mean[15:0]), delay_before));
+    if (sbs_sram_pkg::fits_checked - fits_before < 2)
+      fail($sformatf("%0d fits judged at the banks with lower above upper", sbs_sram_pkg::fits_checked - fits_before));
+
+    // a clk_ring reset keeps the window and bit 6, a clk_smp reset clears them
+    open_loop(6000);
+    pulse_ring_reset(100.0, ring_period * 2.3);
+    wait (ring_ticks >= ring_ready_tick);
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h00C8_0384);
+    reg_expect(ADDR_STATUS, 32'h40, 32'h40);
+    source = SOURCE_IDLE;
+    pulse_smp_reset(100.0, smp_period * 20.0);
+    recover_smp();
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, RESET_WINDOW);
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);
+    $display("loop_fast: window cases checked, final LOOP_MEAN %0d", $signed(mean[15:0]));
+  endtask
+
+  // ------------------------------------------------------------------------
   // Tables and modes (DR-8, DR-10)
   // ------------------------------------------------------------------------
   task automatic expect_status(input bit write, input logic [15:0] address, input logic [31:0] data,
@@ -1759,7 +2108,7 @@
     reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, RESET_THRESHOLD);
 
     // bad addresses and read-only writes
-    expect_status(0, 16'h000C, 32'h0, ST_BAD_ADDRESS, "unmapped");
+    expect_status(0, 16'h000D, 32'h0, ST_BAD_ADDRESS, "unmapped");
     expect_status(0, 16'h0FFF, 32'h0, ST_BAD_ADDRESS, "unmapped");
     expect_status(0, 16'h1080, 32'h0, ST_BAD_ADDRESS, "unmapped");
     expect_status(1, 16'h2100, 32'h1, ST_BAD_ADDRESS, "unmapped");
@@ -1772,6 +2121,23 @@
     reg_expect(ADDR_LOAD_COUNT, 32'hFFFF, 32'h0);
     reg_expect(ADDR_WAIT_FRAMES, 32'hFF, wait_value);
 
+    // DELAY_WINDOW fields
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, RESET_WINDOW);
+    reg_write(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF);
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h03FF_03FF);
+    reg_write(ADDR_DELAY_WINDOW, 32'h1234_5678);
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h0234_0278);
+    reg_write(ADDR_DELAY_WINDOW, 32'hFC00_FC00);
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h0);
+    reg_write(ADDR_DELAY_WINDOW, 32'h0190_0258);
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h0190_0258);
+    expect_status(1, 16'h000D, 32'h0000_0123, ST_BAD_ADDRESS, "unmapped");
+    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h0190_0258);
+
+    // STATUS bit 6 is set by a fit only, and bits 31:7 read 0
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);
+
     // cut packets: past byte 7 the write completes, before it nothing happens
     raw_packet(8'd0, 1, ADDR_WAIT_FRAMES, 32'h5A);
     ring_send(10, tag, sent);
@@ -1874,7 +2240,7 @@
   initial begin wait (configured); if (test_name == "delays")       begin run_delays();                      pass(); end end
   initial begin wait (configured); if (test_name == "frames")       begin vector_run("holes", "resync");     pass(); end end
   initial begin wait (configured); if (test_name == "levels")       begin vector_run("saturation", "gains"); pass(); end end
-  initial begin wait (configured); if (test_name == "loop_vectors") begin vector_run("loop", "balanced");    pass(); end end
+  initial begin wait (configured); if (test_name == "loop_vectors") begin run_loop_vectors();                pass(); end end
   initial begin wait (configured); if (test_name == "loop")         begin run_loop();                        pass(); end end
   initial begin wait (configured); if (test_name == "loop_fast")    begin run_loop_fast();                   pass(); end end
   initial begin wait (configured); if (test_name == "tables")       begin run_tables();                      pass(); end end
