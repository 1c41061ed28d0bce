// ============================================================================
// sbs_loop_tb.sv  directed testbench of the loop schedule, BAD_FRAMES, the
//                 drain sequence and the edge bins of the fit
// ============================================================================
// It runs beside sbs_tb and uses the same SRAM models.
`timescale 1ns/1ps

module sbs_loop_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [15:0] ADDR_MODE         = 16'h0001;
  localparam logic [15:0] ADDR_STATUS       = 16'h0002;
  localparam logic [15:0] ADDR_LOOP_CTRL    = 16'h0003;
  localparam logic [15:0] ADDR_DELAY        = 16'h0004;
  localparam logic [15:0] ADDR_INT_FRAMES   = 16'h0005;
  localparam logic [15:0] ADDR_WAIT_FRAMES  = 16'h0006;
  localparam logic [15:0] ADDR_THRESHOLD    = 16'h0007;
  localparam logic [15:0] ADDR_BAD_FRAMES   = 16'h0008;
  localparam logic [15:0] ADDR_LOOP_MEAN    = 16'h0009;
  localparam logic [15:0] ADDR_LOOP_WEIGHT  = 16'h000A;
  localparam logic [15:0] ADDR_LOAD_COUNT   = 16'h000B;
  localparam logic [15:0] ADDR_DELAY_WINDOW = 16'h000C;
  localparam logic [15:0] ADDR_COEF         = 16'h1000;

  localparam logic [7:0]  ST_OK             = 8'h01;

  localparam logic [31:0] MODE_STANDBY      = 0;
  localparam logic [31:0] MODE_RUN          = 1;
  localparam logic [31:0] MODE_HOLD         = 2;

  localparam logic [1:0]  PS_STANDBY        = 2'd0;
  localparam logic [1:0]  PS_RUN            = 2'd1;
  localparam logic [1:0]  PS_DRAINING       = 2'd2;
  localparam logic [1:0]  PS_HOLD           = 2'd3;

  // DELAY_WINDOW with lower above upper, so that passing fits load nothing
  localparam logic [31:0] EMPTY_WINDOW      = 32'h00C8_0384;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic               clk_smp;
  logic               rst_smp_n;
  logic        [7:0]  sample_i;
  logic        [7:0]  sample_q;
  logic               sample_valid;
  logic               sample_sync;
  logic signed [15:0] spec_re;
  logic signed [15:0] spec_im;
  logic        [6:0]  spec_bin;
  logic               spec_sideband;
  logic               spec_valid;
  logic               spec_frame;
  logic               clk_scan;
  logic               clk_ring;
  logic               rst_ring_n;
  logic        [7:0]  ring_in_data;
  logic               ring_in_strobe;
  logic        [7:0]  ring_out_data;
  logic               ring_out_strobe;
  logic               test_mode;
  logic               scan_en;
  logic        [7:0]  scan_in;
  logic        [7:0]  scan_out;

  sbs_top dut (
    .clk_smp         (clk_smp),
    .rst_smp_n       (rst_smp_n),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_valid    (sample_valid),
    .sample_sync     (sample_sync),
    .spec_re         (spec_re),
    .spec_im         (spec_im),
    .spec_bin        (spec_bin),
    .spec_sideband   (spec_sideband),
    .spec_valid      (spec_valid),
    .spec_frame      (spec_frame),
    .clk_scan        (clk_scan),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  string   test_name;
  int      seed;
  real     smp_period;
  real     ring_period;
  real     ring_phase;
  bit      configured;
  bit      finished;
  longint  smp_cycles;

  // Added to the bounds of loops around register accesses, so that the
  // compiler does not unroll them with an inlined access in each copy
  int      unroll_stop;

  // The failing process stops here, so that nothing after it prints before
  // the simulation ends
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL: %s (run %s, %0t)", reason, test_name, $time);
      $finish;
    end
    wait (!configured);
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk_smp = 1'b0;
    wait (configured);
    forever begin
      #(smp_period / 2.0);
      clk_smp = ~clk_smp;
    end
  end

  initial begin
    clk_ring = 1'b0;
    wait (configured);
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_smp) smp_cycles = smp_cycles + 1;

  task automatic wait_smp(input int cycles);
    repeat (cycles) @(posedge clk_smp);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // ==========================================================================
  // SRAM models
  // ==========================================================================
  // The root multiplexer is modelled procedurally, because Verilator wakes
  // no process on a package variable that a continuous assignment drives
  always @(clk_smp or clk_scan or test_mode) sbs_sram_pkg::root_clock = test_mode ? clk_scan : clk_smp;

  always @(negedge rst_smp_n) sbs_sram_pkg::smp_resets++;

  initial begin
    wait (sbs_sram_pkg::faults != 0);
    fail(sbs_sram_pkg::fault);
  end

  initial begin
    wait (configured);
    #1;
    for (int m = 0; m < sbs_sram_pkg::MACRO_COUNT; m++)
      if (!sbs_sram_pkg::macro_present[m]) fail({"no bench SRAM model stands for the ", sbs_sram_pkg::macro_name(m)});
  end

  // ==========================================================================
  // Comb source
  // ==========================================================================
  // one-sided lines, Q lagging I by comb_tau samples
  real          comb_frequency [32];
  real          comb_phase [32];
  real          comb_one_sided [32];
  int           comb_count;
  real          comb_amplitude;
  real          comb_tau;
  longint       comb_slot;
  bit           source_on;

  function automatic logic [7:0] clamp8(input real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return rounded[7:0];
  endfunction

  task automatic comb_setup(input real tau);
    comb_count = 16;
    comb_tau = tau;
    for (int l = 0; l < 16; l++) begin
      comb_frequency[l] = comb_one_sided[l];
      comb_phase[l] = 6.283185307179586 * real'($urandom % 10000) / 10000.0;
    end
  endtask

  always @(negedge clk_smp) begin
    real in_phase;
    real quadrature;
    real angle;
    if (source_on) begin
      in_phase = 0.0;
      quadrature = 0.0;
      for (int l = 0; l < comb_count; l++) begin
        angle = 6.283185307179586 * comb_frequency[l] * real'(comb_slot) / 256.0 + comb_phase[l];
        in_phase = in_phase + comb_amplitude * $cos(angle);
        angle = angle - 6.283185307179586 * comb_frequency[l] * comb_tau / 256.0;
        quadrature = quadrature + comb_amplitude * $sin(angle);
      end
      sample_sync  = comb_slot % 256 == 0;
      sample_valid = 1'b1;
      sample_i     = clamp8(in_phase);
      sample_q     = clamp8(quadrature);
      comb_slot    = comb_slot + 1;
    end else begin
      sample_sync  = 1'b0;
      sample_valid = 1'b0;
      sample_i     = '0;
      sample_q     = '0;
    end
  end

  // The old comb is flushed from the pipeline before the caller goes on, so
  // that a fit sees the new content only
  task automatic comb_for_delay(input real delay);
    comb_setup((512.0 - delay) / 64.0);
    wait_smp(1024);
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================
  // One process serves every access, so that the call sites stay small.
  // Each byte comes back at ring_out two cycles after it went in.
  bit          ring_request;
  bit          ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic [7:0]  ring_result_status;
  logic [31:0] ring_result_data;

  initial begin
    logic [7:0] packet [20];
    logic [7:0] response [20];
    ring_request = 0;
    forever begin
      wait (ring_request);
      for (int b = 0; b < 20; b++) packet[b] = 8'h00;
      packet[1] = {7'b0, ring_request_write};
      packet[2] = ring_request_address[15:8];
      packet[3] = ring_request_address[7:0];
      packet[4] = ring_request_data[31:24];
      packet[5] = ring_request_data[23:16];
      packet[6] = ring_request_data[15:8];
      packet[7] = ring_request_data[7:0];

      for (int t = 0; t < 23; t++) begin
        @(negedge clk_ring);
        if (t >= 2 && t < 22) begin
          if (!ring_out_strobe)
            fail($sformatf("ring byte %0d of an access to %04h missing at ring_out", t - 2, ring_request_address));
          response[t - 2] = ring_out_data;
        end
        ring_in_strobe = t < 20;
        ring_in_data = t < 20 ? packet[t] : 8'h00;
      end

      if (response[0] != 8'hFF)
        fail($sformatf("hop count forwarded as %02h, expected FF", response[0]));
      ring_result_status = response[15];
      ring_result_data = {response[16], response[17], response[18], response[19]};
      ring_request = 0;
    end
  end

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] rdata);
    wait (!ring_request);
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request = 1;
    wait (!ring_request);
    status = ring_result_status;
    rdata = ring_result_data;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] rdata;
    ring_access(1'b1, address, data, status, rdata);
    if (status != ST_OK)
      fail($sformatf("write %04h = %08h: status %0d", address, data, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    ring_access(1'b0, address, '0, status, data);
    if (status != ST_OK)
      fail($sformatf("read %04h: status %0d", address, status));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %04h reads %08h, expected %08h (mask %08h)", address, data, value, mask));
  endtask

  task automatic wait_power_state(input logic [1:0] state, input int max_reads);
    logic [31:0] data;
    for (int r = 0; r <= max_reads + unroll_stop; r++) begin
      reg_read(ADDR_STATUS, data);
      if (data[1:0] == state) return;
    end
    fail($sformatf("power state %0d not reached, STATUS %08h", state, data));
  endtask

  // first boundary at most 256 slots away
  task automatic enter_run();
    reg_write(ADDR_MODE, MODE_RUN);
    wait_power_state(PS_RUN, 4);
    wait_smp(300);
  endtask

  // DELAY write with the loop open
  task automatic set_delay(input logic [9:0] delay);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] data;
    int          reads;
    reg_read(ADDR_LOAD_COUNT, count_before);
    reg_write(ADDR_DELAY, {22'b0, delay});
    reads = 0;
    forever begin
      reg_read(ADDR_DELAY, data);
      reg_read(ADDR_LOAD_COUNT, count_after);
      if (data[9:0] == delay && count_after[15:0] != count_before[15:0]) break;
      reads = reads + 1;
      if (reads > 12)
        fail($sformatf("DELAY %0d not applied: reads %0d, LOAD_COUNT %0d -> %0d", delay, data[9:0],
                       count_before[15:0], count_after[15:0]));
    end
    if (count_after[15:0] != count_before[15:0] + 16'd1)
      fail($sformatf("DELAY write counted %0d loads", count_after[15:0] - count_before[15:0]));
  endtask

  // Only where no FIT can end before the read, or the flag may be set again
  task automatic clear_window_flag();
    reg_write(ADDR_STATUS, 32'h40);
    reg_expect(ADDR_STATUS, 32'h40, 32'h0);
  endtask

  // ==========================================================================
  // Resets and start-up
  // ==========================================================================
  // Both resets start released and then fall, so that every asynchronous
  // reset sees an edge whatever state the registers start in
  task automatic power_up();
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_ring(3);
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    #(smp_period * 3.0);
    sbs_sram_pkg::judging = 1;
    wait_ring(3);
    rst_smp_n = 1'b1;
    @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b1;
    wait_ring(4);
  endtask

  // The model's coefficient table for the design's tap count. The gain
  // table is left as the reset leaves it, because it shapes only the
  // spectrum port, which these runs do not read.
  task automatic load_coefficients();
    logic [63:0] table_words [64];
    for (int w = 0; w < 64; w++) table_words[w] = '1;
    $readmemh("tests/cases/workload.coef.hex", table_words);
    if (table_words[63] == '1) fail("coefficient file tests/cases/workload.coef.hex missing or short");
    for (int w = 0; w < 64 + unroll_stop; w++) begin
      reg_write(ADDR_COEF + 16'(2 * w), table_words[w][31:0]);
      reg_write(ADDR_COEF + 16'(2 * w + 1), table_words[w][63:32]);
    end
    reg_expect(ADDR_COEF + 16'd77, 32'hFFFF_FFFF, table_words[38][63:32]);
  endtask

  // HOLD set-up, then RUN with a steady comb
  task automatic loop_setup(input int frames, input logic [31:0] threshold);
    power_up();
    reg_write(ADDR_MODE, MODE_HOLD);
    wait_power_state(PS_HOLD, 4);
    load_coefficients();
    reg_write(ADDR_INT_FRAMES, frames);
    reg_write(ADDR_WAIT_FRAMES, 0);
    reg_write(ADDR_THRESHOLD, threshold);

    comb_amplitude = 10.0;
    comb_slot = 0;
    comb_setup(0.0);
    source_on = 1;
    enter_run();
  endtask

  // ==========================================================================
  // Loop phases
  // ==========================================================================
  // Slot numbers count from the source's sync. An access is executed about
  // RING_TAKEN slots after its call. The FIR starts a frame, and applies a
  // pending load, at FIR_START_SLOT, and the always-on boundary lies at
  // BOUNDARY_SLOT. A one-frame integration begun at a boundary shows FIT
  // from FIT_SLOT of the next frame, 211 cycles before its estimator starts.
  localparam int RING_TAKEN      = 75;
  localparam int FIR_START_SLOT  = 11;
  localparam int BOUNDARY_SLOT   = 2;
  localparam int FIT_SLOT        = 47;

  // A FIT that may load is watched up to this many cycles after it first
  // shows. Its load would come about 4,830 cycles in, and that of a later
  // FIT not before about 9,200.
  localparam int STOPPED_FIT_END = 5400;

  task automatic wait_source_slot(input int phase);
    longint target;
    target = comb_slot - comb_slot % 256 + longint'((phase % 256 + 256) % 256);
    if (target <= comb_slot) target = target + 256;
    wait (comb_slot == target);
  endtask

  task automatic wait_source_at(input longint slot, input string what);
    if (comb_slot >= slot) fail($sformatf("%s: source at slot %0d, past %0d", what, comb_slot, slot));
    wait (comb_slot == slot);
  endtask

  // open loop, then phase 0
  task automatic open_loop();
    logic [31:0] status;
    int          reads;
    reg_write(ADDR_LOOP_CTRL, 32'h0);
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
      if (reads > 60) fail($sformatf("loop phase not idle after opening the loop, STATUS %08h", status));
    end while (status[5:4] != 2'd0);
  endtask

  // Closes the loop at slot 60 and returns the source frame in which the
  // first integration shows
  task automatic close_and_integrate(output longint frame);
    logic [31:0] status;
    wait_source_slot(60 - RING_TAKEN);
    frame = (comb_slot + RING_TAKEN) / 256;
    reg_write(ADDR_LOOP_CTRL, 32'h1);
    for (int f = 0; f < 6 + unroll_stop; f++) begin
      frame = frame + 1;
      wait_source_at(frame * 256 + BOUNDARY_SLOT + 28 - RING_TAKEN, "reading STATUS once a frame");
      reg_read(ADDR_STATUS, status);
      if (status[5:4] == 2'd1) return;
      if (status[5:4] != 2'd0) fail($sformatf("loop phase %0d before the first integration", status[5:4]));
    end
    fail($sformatf("no integration within 6 frames of closing the loop, STATUS %08h", status));
  endtask

  // cycle at which the next FIT shows
  task automatic next_fit(output longint cycle);
    logic [31:0] status;
    longint      limit;
    limit = smp_cycles + 16000;
    do begin
      if (smp_cycles > limit) fail("loop phase stays FIT");
      reg_read(ADDR_STATUS, status);
    end while (status[5:4] == 2'd2);
    do begin
      if (smp_cycles > limit) fail("loop phase FIT not seen in STATUS");
      reg_read(ADDR_STATUS, status);
    end while (status[5:4] != 2'd2);
    cycle = smp_cycles;
  endtask

  task automatic wait_window_flag(input longint cycles, input string what, output logic [31:0] status);
    longint limit;
    limit = smp_cycles + cycles;
    do begin
      if (smp_cycles > limit) fail($sformatf("%s: no fit ended within %0d cycles, STATUS %08h", what, cycles, status));
      reg_read(ADDR_STATUS, status);
    end while (!status[6]);
  endtask

  // exactly `loads` loads, then DELAY
  task automatic wait_loads(input logic [31:0] count_start, input int loads, output int delay);
    logic [31:0] count;
    logic [31:0] data;
    longint      limit;
    limit = smp_cycles + 8000 * loads;
    do begin
      if (smp_cycles > limit)
        fail($sformatf("%0d of %0d loads in %0d cycles", count[15:0] - count_start[15:0], loads, 8000 * loads));
      reg_read(ADDR_LOAD_COUNT, count);
    end while (int'(count[15:0] - count_start[15:0]) < loads);
    if (int'(count[15:0] - count_start[15:0]) != loads)
      fail($sformatf("%0d loads where %0d were expected", count[15:0] - count_start[15:0], loads));
    reg_read(ADDR_DELAY, data);
    delay = int'(data[9:0]);
  endtask

  // no load up to cycle `last`
  task automatic hold_loads(input logic [31:0] count, input logic [31:0] delay, input longint last,
                            input string what);
    logic [31:0] count_now;
    logic [31:0] delay_now;
    while (smp_cycles < last) begin
      reg_read(ADDR_LOAD_COUNT, count_now);
      if (count_now[15:0] != count[15:0]) begin
        reg_read(ADDR_DELAY, delay_now);
        fail($sformatf("%s: the FIT loaded (LOAD_COUNT %0d -> %0d, DELAY %0d -> %0d)", what, count[15:0],
                       count_now[15:0], delay[9:0], delay_now[9:0]));
      end
    end
    reg_expect(ADDR_DELAY, 32'h3FF, delay);
  endtask

  // ==========================================================================
  // Loop start
  // ==========================================================================
  // Two DELAY writes reach the FIR at consecutive frame starts, and the loop
  // closes between them. The first fit must measure a frame made with the
  // second delay, 440 against the true 520, so LOOP_MEAN is negative and
  // the load lies nearer 520 than 440 does. A frame made with 700 or 620
  // gives a positive LOOP_MEAN and a load of 340 or less.
  task automatic run_loop_start();
    logic [31:0] count;
    logic [31:0] mean;
    int          delay;
    loop_setup(1, 4);
    set_delay(10'd700);
    comb_for_delay(520.0);
    reg_read(ADDR_LOAD_COUNT, count);

    wait_source_slot(FIR_START_SLOT + 60 - RING_TAKEN);
    reg_write(ADDR_DELAY, 32'd620);
    reg_write(ADDR_DELAY, 32'd440);
    reg_write(ADDR_LOOP_CTRL, 32'h1);
    wait_loads(count, 3, delay);
    reg_read(ADDR_LOOP_MEAN, mean);
    if ($signed(mean[15:0]) >= 0 || delay <= 440 || delay >= 600)
      fail($sformatf("first fit after closing on two pending loads: LOOP_MEAN %0d and delay %0d, expected below 0 and 441 to 599",
                     $signed(mean[15:0]), delay));
    $display("loop_start: first fit after two pending loads, LOOP_MEAN %0d, delay %0d", $signed(mean[15:0]), delay);
  endtask

  // ==========================================================================
  // Loop stop
  // ==========================================================================
  // A FIT loads nothing once the loop has stopped during it, even if the
  // loop runs again before it ends
  task automatic run_loop_stop();
    logic [31:0] count;
    logic [31:0] delay;
    logic [31:0] status;
    longint      fit_cycle;
    longint      frame;
    longint      fit_slot;
    loop_setup(1, 4);
    comb_for_delay(520.0);
    reg_write(ADDR_LOOP_CTRL, 32'h1);

    // HOLD, and RUN again during the drain
    next_fit(fit_cycle);
    reg_read(ADDR_LOAD_COUNT, count);
    reg_read(ADDR_DELAY, delay);
    reg_write(ADDR_MODE, MODE_HOLD);
    wait_power_state(PS_DRAINING, 8);
    reg_write(ADDR_MODE, MODE_RUN);
    hold_loads(count, delay, fit_cycle + STOPPED_FIT_END, "RUN left and entered again during a FIT");

    // loop opened 900 cycles into a FIT and closed 500 cycles later
    next_fit(fit_cycle);
    reg_read(ADDR_LOAD_COUNT, count);
    reg_read(ADDR_DELAY, delay);
    wait_smp(int'(fit_cycle + 900 - smp_cycles));
    reg_write(ADDR_LOOP_CTRL, 32'h0);
    wait_smp(500);
    reg_write(ADDR_LOOP_CTRL, 32'h1);
    hold_loads(count, delay, fit_cycle + STOPPED_FIT_END, "loop opened and closed again during a FIT");

    // loop opened 80 cycles after FIT shows, before the estimator starts
    open_loop();
    reg_write(ADDR_DELAY_WINDOW, EMPTY_WINDOW);
    reg_write(ADDR_THRESHOLD, 1);
    clear_window_flag();
    reg_read(ADDR_LOAD_COUNT, count);
    close_and_integrate(frame);
    fit_slot = (frame + 1) * 256 + FIT_SLOT;
    wait_source_at(fit_slot + 80 - RING_TAKEN, "opening the loop during a FIT");
    reg_write(ADDR_LOOP_CTRL, 32'h0);
    reg_read(ADDR_STATUS, status);
    if (status[5:4] != 2'd2)
      fail($sformatf("loop opened 80 cycles into a FIT, before its estimator started: STATUS %08h shows no FIT", status));
    wait (comb_slot >= fit_slot + 5000);
    reg_read(ADDR_STATUS, status);
    if (status[5:4] != 2'd0 || !status[6] || status[2])
      fail($sformatf("FIT with the loop opened before its estimator started did not report: STATUS %08h", status));
    reg_expect(ADDR_LOAD_COUNT, 32'hFFFF, count);
    $display("loop_stop: stopped FITs loaded nothing, and the FIT opened before its estimator reported");
  endtask

  // ==========================================================================
  // Integration length
  // ==========================================================================
  // Closes the loop at `frames` frames an integration and writes INT_FRAMES
  // = `written` `after` cycles after INTEGRATE shows, unless after is 0.
  // The loop opens once the estimator has started, and the weight of that
  // one fit is returned.
  task automatic fit_weight(input int frames, input int written, input int after, output logic [31:0] weight);
    logic [31:0] status;
    longint      start;
    longint      limit;
    reg_write(ADDR_INT_FRAMES, frames);
    clear_window_flag();
    reg_write(ADDR_LOOP_CTRL, 32'h1);
    limit = smp_cycles + 2000;
    do begin
      if (smp_cycles > limit) fail($sformatf("INTEGRATE not seen after closing the loop, STATUS %08h", status));
      reg_read(ADDR_STATUS, status);
    end while (status[5:4] != 2'd1);
    start = smp_cycles;
    if (after > 0) begin
      wait_smp(after);
      reg_write(ADDR_INT_FRAMES, written);
    end

    limit = start + 256 * (frames + 3) + 1000;
    do begin
      if (smp_cycles > limit)
        fail($sformatf("integration at INT_FRAMES %0d, written to %0d during it, still runs after %0d cycles, STATUS %08h",
                       frames, after > 0 ? written : frames, smp_cycles - start, status));
      reg_read(ADDR_STATUS, status);
    end while (status[5:4] != 2'd2);
    wait_smp(300);
    reg_write(ADDR_LOOP_CTRL, 32'h0);
    wait_window_flag(6000, "fit with the loop opened", status);
    reg_read(ADDR_LOOP_WEIGHT, weight);
  endtask

  // A steady comb gives every frame the same sums, so the weight shows how
  // many frames a fit took
  task automatic run_int_frames();
    logic [31:0] four;
    logic [31:0] six;
    logic [31:0] raised;
    logic [31:0] lowered;
    loop_setup(4, 1);
    reg_write(ADDR_DELAY_WINDOW, EMPTY_WINDOW);
    reg_write(ADDR_WAIT_FRAMES, 1);
    wait_smp(1024);

    fit_weight(4, 0, 0, four);
    fit_weight(4, 6, 150, raised);
    if (raised != four)
      fail($sformatf("INT_FRAMES raised from 4 to 6 one frame into an integration: LOOP_WEIGHT %0d, four frames give %0d",
                     raised, four));

    fit_weight(6, 0, 0, six);
    if (six <= four)
      fail($sformatf("LOOP_WEIGHT %0d for six frames, %0d for four", six, four));
    fit_weight(6, 1, 500, lowered);
    if (lowered != six)
      fail($sformatf("INT_FRAMES lowered from 6 to 1 three frames into an integration: LOOP_WEIGHT %0d, six frames give %0d",
                     lowered, six));
    $display("int_frames: weights %0d for 4 and %0d for 6 frames, %0d for 4 raised to 6, %0d for 6 lowered to 1",
             four, six, raised, lowered);
  endtask

  // ==========================================================================
  // BAD_FRAMES in STANDBY
  // ==========================================================================
  // Syncs moved in HOLD move the always-on boundary, where the front clock
  // stops, against the frames of u_ingress. A move of 18 slots (20 at
  // TAPS = 10) stops the clock in the cycle in which the FFT marks a frame
  // bad.
  task automatic run_standby();
    logic [31:0] count_start;
    logic [31:0] count_end;
    int          moves [2] = '{18, 20};
    power_up();
    comb_count = 0;
    comb_slot = 0;
    source_on = 1;

    for (int m = 0; m < 2 + unroll_stop; m++) begin
      enter_run();
      reg_write(ADDR_MODE, MODE_HOLD);
      wait_power_state(PS_HOLD, 16);
      reg_read(ADDR_BAD_FRAMES, count_start);
      comb_slot = comb_slot - moves[m];
      wait_smp(600);
      reg_read(ADDR_BAD_FRAMES, count_end);
      if (count_end[15:0] == count_start[15:0])
        fail($sformatf("BAD_FRAMES stayed at %0d in HOLD, where every frame is bad", count_start[15:0]));

      reg_write(ADDR_MODE, MODE_STANDBY);
      wait_power_state(PS_STANDBY, 16);
      reg_read(ADDR_BAD_FRAMES, count_start);
      wait_smp(1000);
      reg_read(ADDR_BAD_FRAMES, count_end);
      if (count_end[15:0] != count_start[15:0])
        fail($sformatf("BAD_FRAMES rose from %0d to %0d in STANDBY, syncs moved by %0d slots in HOLD",
                       count_start[15:0], count_end[15:0], moves[m]));
    end
    $display("standby: BAD_FRAMES still in STANDBY with syncs moved by 18 and 20 slots");
  endtask

  // ==========================================================================
  // Overlapped integration
  // ==========================================================================
  // The next integration must write the other bank while the estimator
  // reads the completed one. With one frame an integration, the fit after
  // the fit of frame k then takes a frame before k + 4, where the source
  // falls silent. A fit of a silent frame misses THRESHOLD.
  task automatic run_overlap();
    logic [31:0] status;
    logic [31:0] weight;
    longint      frame;
    longint      limit;
    loop_setup(1, 1);
    reg_write(ADDR_DELAY_WINDOW, EMPTY_WINDOW);
    wait_smp(1024);
    clear_window_flag();

    close_and_integrate(frame);
    wait_source_at((frame + 2) * 256, "silencing the source");
    comb_count = 0;
    wait_window_flag(6000, "first fit after closing", status);
    clear_window_flag();
    limit = smp_cycles + 6000;
    do begin
      if (smp_cycles > limit) fail($sformatf("no second fit within 6000 cycles, STATUS %08h", status));
      reg_read(ADDR_STATUS, status);
    end while (!status[6] && !status[2]);
    reg_read(ADDR_LOOP_WEIGHT, weight);
    if (!status[6] || status[2])
      fail($sformatf("fit after the fit of frame %0d took a silent frame, after frame %0d: STATUS %08h, LOOP_WEIGHT %0d",
                     frame - 2, frame + 1, status, weight));
    $display("overlap: the fit after the fit of frame %0d took a frame before %0d, weight %0d", frame - 2, frame + 2, weight);
  endtask

  // ==========================================================================
  // Drain sequence
  // ==========================================================================
  // accept falls at the first frame boundary after a MODE write, and the
  // drain ends DRAIN_CYCLES later, 222 cycles before the enables fall ahead
  // of the next boundary. STATUS is read 110 cycles after the drain: a move to
  // HOLD must show HOLD there, and a move to STANDBY must still show
  // DRAINING, never HOLD.
  localparam int DRAIN_CYCLES = 800;
  localparam int AFTER_DRAIN  = 110;

  // slot of the boundary at which accept falls after a MODE write
  task automatic write_mode_timed(input logic [31:0] mode, output longint drain_end);
    longint executed;
    longint boundary;
    wait_source_slot(100 - RING_TAKEN);
    executed = comb_slot + RING_TAKEN;
    reg_write(ADDR_MODE, mode);
    boundary = executed - (executed - BOUNDARY_SLOT) % 256 + 256;
    drain_end = boundary + DRAIN_CYCLES;
  endtask

  task automatic expect_state_at(input longint slot, input logic [1:0] state, input string what);
    logic [31:0] status;
    wait_source_at(slot - RING_TAKEN, what);
    reg_read(ADDR_STATUS, status);
    if (status[1:0] != state)
      fail($sformatf("%s: STATUS %08h shows power state %0d, expected %0d", what, status, status[1:0], state));
  endtask

  task automatic run_drain();
    longint drain_end;
    power_up();
    comb_count = 0;
    comb_slot = 0;
    source_on = 1;

    enter_run();
    write_mode_timed(MODE_HOLD, drain_end);
    expect_state_at(drain_end - 150, PS_DRAINING, "RUN to HOLD, 150 cycles before the drain ends");
    expect_state_at(drain_end + AFTER_DRAIN, PS_HOLD, "RUN to HOLD, 110 cycles after the drain");

    reg_write(ADDR_MODE, MODE_RUN);
    wait_power_state(PS_RUN, 4);
    wait_smp(300);
    write_mode_timed(MODE_STANDBY, drain_end);
    expect_state_at(drain_end - 150, PS_DRAINING, "RUN to STANDBY, 150 cycles before the drain ends");
    expect_state_at(drain_end + AFTER_DRAIN, PS_DRAINING, "RUN to STANDBY, 110 cycles after the drain");
    wait_power_state(PS_STANDBY, 4);
    $display("drain: HOLD 110 cycles after the drain, DRAINING there on the way to STANDBY");
  endtask

  // ==========================================================================
  // Edge bins of the fit
  // ==========================================================================
  // The fit sums the pairs of bins 1 to 127. Two lines in bins 125 and 126,
  // or in bins 126 and 127, each give one pair of weight; the last pair
  // (126, 127) must weigh about as much as (125, 126). Bins 125 to 127 lie
  // together near the band edge, so the FIR treats both pairs alike.
  task automatic comb_two_lines(input real first, input real second);
    comb_count = 2;
    comb_tau = 0.0;
    comb_frequency[0] = first;
    comb_frequency[1] = second;
    comb_phase[0] = 0.0;
    comb_phase[1] = 1.0;
    wait_smp(1024);
  endtask

  task automatic pair_weight(input real first, output logic [31:0] weight);
    logic [31:0] status;
    longint      limit;
    comb_two_lines(first, first + 1.0);
    clear_window_flag();
    reg_write(ADDR_LOOP_CTRL, 32'h1);
    limit = smp_cycles + 12000;
    do begin
      if (smp_cycles > limit) fail($sformatf("lines in bins %0.0f and %0.0f: no fit ended in 12000 cycles, STATUS %08h",
                                              first, first + 1.0, status));
      reg_read(ADDR_STATUS, status);
    end while (!status[6] && !status[2]);
    open_loop();
    reg_read(ADDR_LOOP_WEIGHT, weight);
    if (!status[6] || status[2])
      fail($sformatf("lines in bins %0.0f and %0.0f: the fit fell below THRESHOLD 1, STATUS %08h, LOOP_WEIGHT %0d",
                     first, first + 1.0, status, weight));
  endtask

  task automatic run_edge_bins();
    logic [31:0] inner;
    logic [31:0] last;
    loop_setup(1, 1);
    comb_amplitude = 60.0;
    reg_write(ADDR_DELAY_WINDOW, EMPTY_WINDOW);
    pair_weight(125.0, inner);
    pair_weight(126.0, last);
    if (last < inner / 2 || inner < last / 2)
      fail($sformatf("LOOP_WEIGHT %0d for lines in bins 126 and 127, %0d for bins 125 and 126", last, inner));
    $display("edge_bins: LOOP_WEIGHT %0d for bins 125 and 126, %0d for bins 126 and 127", inner, last);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  longint watchdog_ns;

  initial begin
    configured = 0;
    finished = 0;
    unroll_stop = 0;
    smp_cycles = 0;
    source_on = 0;
    comb_slot = 0;
    comb_count = 0;
    comb_amplitude = 10.0;
    for (int b = 0; b < 8; b++) begin
      comb_one_sided[b] = real'(36 + b);
      comb_one_sided[8 + b] = -real'(86 + b);
    end

    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    sample_i = '0;
    sample_q = '0;
    sample_valid = 1'b0;
    sample_sync = 1'b0;
    ring_in_data = '0;
    ring_in_strobe = 1'b0;
    clk_scan = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "loop_start";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", smp_period)) smp_period = 7.142;
    ring_period = 50.0;
    void'($urandom(seed * 7919 + test_name.len()));
    ring_phase = real'($urandom % 50000) / 1000.0;
    case (test_name)
      "loop_start": watchdog_ns = 1_500_000;
      "loop_stop":  watchdog_ns = 2_000_000;
      "int_frames": watchdog_ns = 1_500_000;
      "standby":    watchdog_ns = 500_000;
      "overlap":    watchdog_ns = 1_000_000;
      "drain":      watchdog_ns = 500_000;
      "edge_bins":  watchdog_ns = 1_500_000;
      default:      watchdog_ns = 0;
    endcase
    configured = 1;
    if (watchdog_ns == 0) fail({"unknown test ", test_name});
  end

  // one process per run keeps each compiled coroutine small
  initial begin wait (configured); if (test_name == "loop_start") begin run_loop_start(); pass(); end end
  initial begin wait (configured); if (test_name == "loop_stop")  begin run_loop_stop();  pass(); end end
  initial begin wait (configured); if (test_name == "int_frames") begin run_int_frames(); pass(); end end
  initial begin wait (configured); if (test_name == "standby")    begin run_standby();    pass(); end end
  initial begin wait (configured); if (test_name == "overlap")    begin run_overlap();    pass(); end end
  initial begin wait (configured); if (test_name == "drain")      begin run_drain();      pass(); end end
  initial begin wait (configured); if (test_name == "edge_bins")  begin run_edge_bins();  pass(); end end

  initial begin
    wait (configured);
    #(watchdog_ns * 1.0);
    fail("watchdog");
  end

endmodule
