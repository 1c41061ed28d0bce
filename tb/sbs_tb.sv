// ============================================================================
// sbs_tb.sv  self-checking top-level testbench of sbs_top
// ============================================================================
`timescale 1ns/1ps

module sbs_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [31:0] ID_VALUE          = 32'h5342_5331;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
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
  localparam logic [15:0] ADDR_GAIN         = 16'h2000;

  localparam logic [7:0]  ST_OK             = 8'h01;
  localparam logic [7:0]  ST_BUSY           = 8'h02;
  localparam logic [7:0]  ST_NOT_READY      = 8'h03;
  localparam logic [7:0]  ST_BAD_ADDRESS    = 8'h04;
  localparam logic [7:0]  ST_TIMEOUT        = 8'h05;
  localparam logic [7:0]  ST_NONE           = 8'h00;

  localparam logic [31:0] MODE_STANDBY      = 0;
  localparam logic [31:0] MODE_RUN          = 1;
  localparam logic [31:0] MODE_HOLD         = 2;

  localparam logic [1:0]  PS_STANDBY        = 2'd0;
  localparam logic [1:0]  PS_RUN            = 2'd1;
  localparam logic [1:0]  PS_DRAINING       = 2'd2;
  localparam logic [1:0]  PS_HOLD           = 2'd3;

  localparam logic [31:0] RESET_DELAY       = 512;
  localparam logic [31:0] RESET_THRESHOLD   = 32'h0000_1000;
  localparam logic [31:0] RESET_WINDOW      = 32'h03FF_0000;

  // Tolerance of a converged delay in steps of 1/64 sample. The reference
  // model, fed the bench's comb content with random line phases, wanders
  // up to 9 steps from the true delay at M = 16 and up to 13 at M = 1,
  // because each load applies the whole noisy estimate at LOOP_SHIFT 0.
  localparam int          DELAY_TOLERANCE   = 14;

  localparam int          STIM_DEPTH        = 1 << 17;
  localparam int          EXPECT_DEPTH      = 1 << 17;
  localparam int          RING_SLOTS        = 64;
  localparam int          RING_TAGS         = 32;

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
  bit      smp_clock_hold;
  longint  smp_cycles;
  longint  ring_ticks;

  // Added to the bounds of loops that hold a register access, to keep the
  // compiler from unrolling them with a copy of the inlined access each.
  int      unroll_stop;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL: %s (run %s, %0t)", reason, test_name, $time);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk_smp = 1'b0;
    wait (configured);
    forever begin
      #(smp_period / 2.0);
      clk_smp = smp_clock_hold ? 1'b0 : ~clk_smp;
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

  // In the test_clocking run the scan clock is the ring clock's waveform, so
  // the ring driver stays in step with the logic that clk_scan now clocks
  bit scan_follows_ring = 0;
  always @(clk_ring) if (scan_follows_ring) clk_scan = clk_ring;

  always @(posedge clk_smp) smp_cycles = smp_cycles + 1;
  always @(posedge clk_ring) ring_ticks = ring_ticks + 1;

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

  // Every macro must be simulated by the bench's SRAM model
  initial begin
    wait (configured);
    #1;
    for (int m = 0; m < sbs_sram_pkg::MACRO_COUNT; m++)
      if (!sbs_sram_pkg::macro_present[m]) fail({"no bench SRAM model stands for the ", sbs_sram_pkg::macro_name(m)});
  end

  // A running region clocks its macros in every cycle of the window, and a
  // stopped one not once
  task automatic region_clocks(input bit running, input int cycles, input string what);
    longint start [sbs_sram_pkg::MACRO_COUNT];
    longint edges;
    for (int m = 0; m < sbs_sram_pkg::MACRO_COUNT; m++) start[m] = sbs_sram_pkg::clock_edges[m];
    wait_smp(cycles);
    for (int m = 0; m < sbs_sram_pkg::MACRO_COUNT; m++) begin
      edges = sbs_sram_pkg::clock_edges[m] - start[m];
      if (running ? edges < longint'(cycles - 1) : edges != 0)
        fail($sformatf("%s: %0d clock edges at the %s in %0d cycles", what, edges, sbs_sram_pkg::macro_name(m), cycles));
    end
  endtask

  // Every fit from now on must find `frames` whole frames in its bank
  task automatic judge_fits(input int frames);
    sbs_sram_pkg::bank_frames = frames;
    sbs_sram_pkg::bank_arm++;
    sbs_sram_pkg::bank_check = 1;
  endtask

  // ==========================================================================
  // Sample source
  // ==========================================================================
  typedef enum int {SOURCE_IDLE, SOURCE_FILE, SOURCE_COMB} source_t;

  source_t      source;
  logic [23:0]  stim [STIM_DEPTH];
  int           stim_count;
  int           stim_position;
  longint       samples_driven;
  longint       first_sync_cycle;
  longint       last_sync_cycle;
  longint       samples_at_first_sync;
  longint       samples_at_last_sync;
  longint       previous_sync_cycle;
  int           stim_resyncs;

  // comb content: one line on every bin of a band, Q lagging I by comb_tau
  real          comb_frequency [64];
  real          comb_phase [64];
  int           comb_count;
  real          comb_amplitude;
  real          comb_tau;
  bit           comb_random_phase;
  longint       comb_slot;

  function automatic logic [7:0] clamp8(input real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return rounded[7:0];
  endfunction

  task automatic comb_setup(input int lines, input real frequencies [32], input real tau, input bit random_phase);
    comb_count = lines;
    comb_tau = tau;
    comb_random_phase = random_phase;
    for (int l = 0; l < lines; l++) begin
      comb_frequency[l] = frequencies[l];
      comb_phase[l] = 6.283185307179586 * real'($urandom % 10000) / 10000.0;
    end
  endtask

  always @(negedge clk_smp) begin
    logic [23:0] slot;
    real         in_phase;
    real         quadrature;
    real         angle;
    slot = '0;
    case (source)
      SOURCE_FILE: begin
        if (stim_position < stim_count) begin
          slot = stim[stim_position];
          stim_position = stim_position + 1;
        end else begin
          source = SOURCE_IDLE;
        end
      end
      SOURCE_COMB: begin
        if (comb_random_phase && comb_slot % 256 == 0) begin
          for (int l = 0; l < comb_count; l++)
            comb_phase[l] = 6.283185307179586 * real'($urandom % 10000) / 10000.0;
        end
        in_phase = 0.0;
        quadrature = 0.0;
        for (int l = 0; l < comb_count; l++) begin
          angle = 6.283185307179586 * comb_frequency[l] * real'(comb_slot) / 256.0 + comb_phase[l];
          in_phase = in_phase + comb_amplitude * $cos(angle);
          angle = angle - 6.283185307179586 * comb_frequency[l] * comb_tau / 256.0;
          quadrature = quadrature + comb_amplitude * $sin(angle);
        end
        slot = {2'b00, comb_slot % 256 == 0, 1'b1, clamp8(in_phase), clamp8(quadrature)};
        comb_slot = comb_slot + 1;
      end
      default: slot = '0;
    endcase

    sample_sync  = slot[17];
    sample_valid = slot[16];
    sample_i     = slot[15:8];
    sample_q     = slot[7:0];

    // throughput bookkeeping of the streamed file
    if (source == SOURCE_FILE && slot[16]) begin
      if (slot[17]) begin
        if (first_sync_cycle < 0) begin
          first_sync_cycle = smp_cycles;
          samples_at_first_sync = samples_driven;
        end else if ((smp_cycles - previous_sync_cycle) % 256 != 0) begin
          stim_resyncs = stim_resyncs + 1;
        end
        previous_sync_cycle = smp_cycles;
        last_sync_cycle = smp_cycles;
        samples_at_last_sync = samples_driven;
      end
      samples_driven = samples_driven + 1;
    end
  end

  // ==========================================================================
  // Spectrum monitor
  // ==========================================================================
  typedef enum int {OUTPUT_FREE, OUTPUT_COMPARE, OUTPUT_QUIET} output_mode_t;

  output_mode_t output_mode;
  logic [47:0]  expect_bins [EXPECT_DEPTH];
  int           expect_count;
  int           expect_position;
  int           frame_position;
  bit           smp_reset_settled;
  longint       bins_seen;
  longint       frames_seen;
  longint       first_frame_cycle;
  longint       last_frame_cycle;
  longint       bins_at_last_frame;
  longint       last_bin_cycle;

  always @(negedge clk_smp) begin
    logic [47:0] observed;
    if (configured && !finished) begin
      if (!rst_smp_n) begin
        if (smp_reset_settled && {spec_re, spec_im, spec_bin, spec_sideband, spec_valid, spec_frame} != '0)
          fail($sformatf("spectrum outputs not zero in reset: valid %0b frame %0b bin %0d re %0d im %0d",
                         spec_valid, spec_frame, spec_bin, spec_re, spec_im));
        frame_position = -1;
      end else if (smp_reset_settled) begin
        // nothing is judged before the first reset has acted, since a
        // netlist starts from random register values
        if (spec_frame && !spec_valid)
          fail("spec_frame without spec_valid");

        // frame structure: 256 consecutive bins USB0, LSB0, ... LSB127
        if (spec_valid) begin
          if (spec_frame) begin
            if (frame_position != -1)
              fail($sformatf("new frame after %0d bins of the previous one", frame_position));
            frame_position = 0;
          end else if (frame_position == -1) begin
            fail("spec_valid outside a frame");
          end
          if ({spec_bin, spec_sideband} != frame_position[7:0])
            fail($sformatf("bin order: position %0d carries bin %0d sideband %0d", frame_position, spec_bin, spec_sideband));
          frame_position = frame_position == 255 ? -1 : frame_position + 1;
        end else if (frame_position != -1) begin
          fail($sformatf("frame cut after %0d bins", frame_position));
        end

        // output rules of the run
        if (spec_valid) begin
          case (output_mode)
            OUTPUT_QUIET: fail($sformatf("spec_valid while outputs must be idle (bin %0d)", spec_bin));
            OUTPUT_COMPARE: begin
              observed = {5'b0, spec_frame, spec_sideband, spec_bin, spec_re, spec_im};
              if (expect_position >= expect_count)
                fail($sformatf("output bin beyond the %0d expected ones", expect_count));
              else if (observed != expect_bins[expect_position])
                fail($sformatf("bin %0d: got %011h (frame %0b sb %0b bin %0d re %0d im %0d), expected %011h",
                               expect_position, observed[43:0], spec_frame, spec_sideband, spec_bin,
                               spec_re, spec_im, expect_bins[expect_position][43:0]));
              expect_position = expect_position + 1;
            end
            default: ;
          endcase
          if (spec_frame) begin
            if (first_frame_cycle < 0) first_frame_cycle = smp_cycles;
            last_frame_cycle = smp_cycles;
            bins_at_last_frame = bins_seen;
            frames_seen = frames_seen + 1;
          end
          bins_seen = bins_seen + 1;
          last_bin_cycle = smp_cycles;
        end
      end
    end
  end

  task automatic clear_output_counts();
    bins_seen = 0;
    frames_seen = 0;
    first_frame_cycle = -1;
    last_frame_cycle = -1;
    bins_at_last_frame = 0;
  endtask

  // ==========================================================================
  // Ring master and checker
  // ==========================================================================
  // Every byte sent is expected on ring_out two ring cycles later, checked
  // on the falling edge where both sides are stable. Response bytes of an
  // addressed packet are captured for the master instead.
  bit          ring_expect_on [RING_SLOTS];
  logic [7:0]  ring_expect_data [RING_SLOTS];
  int          ring_expect_capture [RING_SLOTS];
  logic [7:0]  ring_capture [RING_TAGS][20];
  bit          ring_captured [RING_TAGS][20];
  int          ring_next_tag;
  int          ring_reset_count;
  longint      ring_ready_tick;

  // Nothing is judged before the first ring reset has acted, since a netlist
  // starts from random register values
  bit ring_reset_seen = 0;

  always @(negedge clk_ring) begin
    int slot;
    slot = int'(ring_ticks % RING_SLOTS);
    if (configured && !finished) begin
      if (!rst_ring_n) begin
        if (ring_reset_seen && ring_out_strobe)
          fail("ring_out_strobe high in ring reset");
        for (int s = 0; s < RING_SLOTS; s++) ring_expect_on[s] = 0;
        ring_reset_seen = 1;
      end else if (!ring_reset_seen) begin
      end else if (ring_expect_on[slot]) begin
        if (!ring_out_strobe)
          fail($sformatf("ring byte missing at tick %0d", ring_ticks));
        else if (ring_expect_capture[slot] >= 0) begin
          ring_capture[ring_expect_capture[slot] / 20][ring_expect_capture[slot] % 20] = ring_out_data;
          ring_captured[ring_expect_capture[slot] / 20][ring_expect_capture[slot] % 20] = 1;
        end else if (ring_out_data != ring_expect_data[slot])
          fail($sformatf("ring byte forwarded as %02h, expected %02h", ring_out_data, ring_expect_data[slot]));
      end else if (ring_out_strobe) begin
        fail($sformatf("unexpected ring_out_strobe at tick %0d (data %02h)", ring_ticks, ring_out_data));
      end
      ring_expect_on[slot] = 0;
    end
  end

  // Ring requests are served by one process, so that the many call sites
  // stay small. A client fills the request and waits for ring_request low.
  bit          ring_request;
  bit          ring_client_busy;
  bit          ring_request_raw;
  bit          ring_request_write;
  logic [15:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic [7:0]  ring_raw_bytes [20];
  logic [7:0]  ring_request_bytes [20];
  int          ring_request_length;
  int          ring_request_tag;
  bit          ring_request_response;
  bit          ring_request_sent;
  logic [7:0]  ring_result_status;
  logic [31:0] ring_result_data;

  // Sends length bytes of a packet from the next falling edge on; ends with
  // strobe low after the last byte. A ring reset aborts the packet, as the
  // master shares that reset.
  initial begin
    int  resets_at_start;
    int  slot;
    int  tag;
    bit  whole;
    logic [15:0] address;
    ring_request = 0;
    forever begin
      wait (ring_request);
      if (ring_request_raw) begin
        for (int b = 0; b < 20; b++) ring_request_bytes[b] = ring_raw_bytes[b];
      end else begin
        for (int b = 0; b < 20; b++) ring_request_bytes[b] = 8'h00;
        ring_request_bytes[1] = {7'b0, ring_request_write};
        ring_request_bytes[2] = ring_request_address[15:8];
        ring_request_bytes[3] = ring_request_address[7:0];
        ring_request_bytes[4] = ring_request_data[31:24];
        ring_request_bytes[5] = ring_request_data[23:16];
        ring_request_bytes[6] = ring_request_data[15:8];
        ring_request_bytes[7] = ring_request_data[7:0];
      end
      tag = ring_request_tag;
      resets_at_start = ring_reset_count;
      for (int b = 0; b < 20; b++) ring_captured[tag][b] = 0;
      ring_request_sent = 1;
      for (int b = 0; b < ring_request_length; b++) begin
        @(negedge clk_ring);
        if (!rst_ring_n || ring_reset_count != resets_at_start || ring_ticks < ring_ready_tick) begin
          ring_request_sent = 0;
          break;
        end
        ring_in_strobe = 1'b1;
        ring_in_data = ring_request_bytes[b];
        slot = int'((ring_ticks + 2) % RING_SLOTS);
        ring_expect_on[slot] = 1;
        ring_expect_capture[slot] = -1;
        if (b == 0)
          ring_expect_data[slot] = ring_request_bytes[0] - 8'd1;
        else if (ring_request_bytes[0] == 8'd0 && b >= 15)
          ring_expect_capture[slot] = tag * 20 + b;
        else
          ring_expect_data[slot] = ring_request_bytes[b];
      end
      if (ring_request_sent) @(negedge clk_ring);
      ring_in_strobe = 1'b0;
      ring_in_data = 8'($urandom);

      // response of an addressed packet; ST_NONE when it did not come back whole
      if (ring_request_response) begin
        wait_ring(2);
        whole = ring_request_sent;
        for (int b = 15; b < 20; b++) whole = whole & ring_captured[tag][b];
        address = {ring_request_bytes[2], ring_request_bytes[3]};
        if (!whole) begin
          ring_result_status = ST_NONE;
          ring_result_data = '0;
        end else begin
          ring_result_status = ring_capture[tag][15];
          ring_result_data = {ring_capture[tag][16], ring_capture[tag][17], ring_capture[tag][18], ring_capture[tag][19]};
          if (ring_result_status < ST_OK || ring_result_status > ST_TIMEOUT)
            fail($sformatf("status byte %02h at address %04h", ring_result_status, address));
          if ((ring_request_bytes[1][0] || ring_result_status != ST_OK) && ring_result_data != '0)
            fail($sformatf("read data %08h with status %0d on a %s of %04h", ring_result_data, ring_result_status,
                           ring_request_bytes[1][0] ? "write" : "read", address));
        end
      end
      ring_request = 0;
    end
  end

  task automatic ring_submit(input bit raw, input int length, input bit response, input bit write,
                             input logic [15:0] address, input logic [31:0] data);
    wait (!ring_client_busy);
    ring_client_busy = 1;
    ring_request_write = write;
    ring_request_address = address;
    ring_request_data = data;
    ring_request_raw = raw;
    ring_request_length = length;
    ring_request_tag = ring_next_tag;
    ring_next_tag = (ring_next_tag + 1) % RING_TAGS;
    ring_request_response = response;
    ring_request = 1;
    wait (!ring_request);
    ring_client_busy = 0;
  endtask

  // A packet from ring_raw_bytes; tag_used names its capture slot
  task automatic ring_send(input int length, output int tag_used, output bit sent);
    tag_used = ring_next_tag;
    ring_submit(1, length, 0, 0, 16'h0, 32'h0);
    sent = ring_request_sent;
  endtask

  function automatic void raw_packet(input logic [7:0] hop, input bit write, input logic [15:0] address,
                                     input logic [31:0] data);
    for (int b = 0; b < 20; b++) ring_raw_bytes[b] = 8'h00;
    ring_raw_bytes[0] = hop;
    ring_raw_bytes[1] = {7'b0, write};
    ring_raw_bytes[2] = address[15:8];
    ring_raw_bytes[3] = address[7:0];
    ring_raw_bytes[4] = data[31:24];
    ring_raw_bytes[5] = data[23:16];
    ring_raw_bytes[6] = data[15:8];
    ring_raw_bytes[7] = data[7:0];
  endfunction

  // One addressed access of a whole packet. status is ST_NONE when no whole
  // response came back (ring reset).
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] rdata);
    ring_submit(0, 20, 1, write, address, data);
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

  // Retries while BUSY; returns the number of BUSY answers.
  task automatic reg_access_retry(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input int limit, output logic [31:0] rdata, output int busy);
    logic [7:0] status;
    busy = 0;
    forever begin
      ring_access(write, address, data, status, rdata);
      if (status == ST_OK) break;
      if (status != ST_BUSY)
        fail($sformatf("%s %04h: status %0d while waiting out BUSY", write ? "write" : "read", address, status));
      busy = busy + 1;
      if (busy > limit)
        fail($sformatf("%s %04h still BUSY after %0d tries", write ? "write" : "read", address, limit));
    end
  endtask

  task automatic wait_power_state(input logic [1:0] state, input int max_reads);
    logic [31:0] data;
    for (int r = 0; r <= max_reads + unroll_stop; r++) begin
      reg_read(ADDR_STATUS, data);
      if (data[1:0] == state) return;
    end
    fail($sformatf("power state %0d not reached, STATUS %08h", state, data));
  endtask

  task automatic check_reset_registers();
    reg_expect(ADDR_ID,          32'hFFFF_FFFF, ID_VALUE);
    reg_expect(ADDR_MODE,        32'h0000_0003, MODE_STANDBY);
    reg_expect(ADDR_STATUS,      32'h0000_003F, 32'h0);
    reg_expect(ADDR_LOOP_CTRL,   32'h0000_0071, 32'h0);
    reg_expect(ADDR_DELAY,       32'h0000_03FF, RESET_DELAY);
    reg_expect(ADDR_INT_FRAMES,  32'h0000_03FF, 32'd1);
    reg_expect(ADDR_WAIT_FRAMES, 32'h0000_00FF, 32'd0);
    reg_expect(ADDR_THRESHOLD,   32'hFFFF_FFFF, RESET_THRESHOLD);
    reg_expect(ADDR_LOAD_COUNT,  32'h0000_FFFF, 32'd0);
  endtask

  // A DELAY write with the loop open is applied at a frame start; poll until
  // it reads back and check that exactly one load was counted.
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
  // Tables
  // ==========================================================================
  logic [63:0] coef_table [64];
  logic [31:0] gain_table [256];
  logic [63:0] coef_loaded [64];
  logic [31:0] gain_loaded [256];
  bit          tables_valid;
  logic [31:0] window_loaded;

  // Writes every word after a clk_smp reset, else only the words that differ
  task automatic load_tables();
    for (int w = 0; w < 64 + unroll_stop; w++) begin
      if (!tables_valid || coef_loaded[w] != coef_table[w]) begin
        reg_write(ADDR_COEF + 16'(2 * w), coef_table[w][31:0]);
        reg_write(ADDR_COEF + 16'(2 * w + 1), coef_table[w][63:32]);
        coef_loaded[w] = coef_table[w];
      end
    end
    for (int k = 0; k < 256; k++) begin
      if (!tables_valid || gain_loaded[k] != gain_table[k]) begin
        reg_write(ADDR_GAIN + 16'(k), gain_table[k]);
        gain_loaded[k] = gain_table[k];
      end
    end
    tables_valid = 1;
    for (int c = 0; c < 6 + unroll_stop; c++) begin
      int w;
      int k;
      w = random_range(0, 63);
      k = random_range(0, 255);
      reg_expect(ADDR_COEF + 16'(2 * w + 1), 32'hFFFF_FFFF, coef_table[w][63:32]);
      reg_expect(ADDR_COEF + 16'(2 * w), 32'hFFFF_FFFF, coef_table[w][31:0]);
      reg_expect(ADDR_GAIN + 16'(k), 32'hFFFF_FFFF, gain_table[k]);
    end
  endtask

  // Loop runs take the model's coefficient table, which it writes for the
  // design's tap count, and zero gains
  task automatic make_loop_tables();
    string path;
    path = "tests/cases/workload.coef.hex";
    if (!file_exists(path)) fail({"vector file missing: ", path});
    for (int w = 0; w < 64; w++) coef_table[w] = '1;
    $readmemh(path, coef_table);
    if (coef_table[63] == '1) fail({"short coefficient file: ", path});
    for (int k = 0; k < 256; k++) gain_table[k] = '0;
  endtask

  // ==========================================================================
  // Vector files
  // ==========================================================================
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic read_vectors(input string name);
    string path;
    path = {"tests/cases/", name, ".stim.hex"};
    if (!file_exists(path)) fail({"vector file missing: ", path});
    for (int i = 0; i < STIM_DEPTH; i++) stim[i] = '1;
    $readmemh(path, stim);
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim[stim_count] != '1) stim_count++;

    path = {"tests/cases/", name, ".expect.hex"};
    if (!file_exists(path)) fail({"vector file missing: ", path});
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_bins[i] = '1;
    $readmemh(path, expect_bins);
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_bins[expect_count] != '1) expect_count++;

    path = {"tests/cases/", name, ".coef.hex"};
    if (!file_exists(path)) fail({"vector file missing: ", path});
    for (int i = 0; i < 64; i++) coef_table[i] = '1;
    $readmemh(path, coef_table);
    if (coef_table[63] == '1) fail({"short coefficient file: ", path});

    path = {"tests/cases/", name, ".gain.hex"};
    if (!file_exists(path)) fail({"vector file missing: ", path});
    for (int i = 0; i < 256; i++) gain_table[i] = '1;
    $readmemh(path, gain_table);
    if (gain_table[255] == '1) fail({"short gain file: ", path});

    if (stim_count == 0 || expect_count == 0)
      fail($sformatf("empty vectors for %s: %0d slots, %0d bins", name, stim_count, expect_count));
    $display("vectors %s: %0d slots, %0d bins", name, stim_count, expect_count);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both resets start released for a few cycles and then fall, so that every
  // asynchronous reset sees an edge whatever state the registers start in
  task automatic power_up();
    rst_smp_n = 1'b1;
    rst_ring_n = 1'b1;
    wait_ring(3);
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    tables_valid = 0;
    window_loaded = RESET_WINDOW;
    #(smp_period * 3.0);
    smp_reset_settled = 1;
    sbs_sram_pkg::judging = 1;
    wait_ring(3);
    #(smp_period * real'(random_range(0, 20)) / 3.0);
    rst_smp_n = 1'b1;
    release_ring_reset();
    wait_ring(4);
  endtask

  // Releases rst_ring_n just after a rising edge. The node's 2-flop
  // synchroniser holds its logic in reset for two more edges, and the node
  // then needs one edge with the strobe low, so the first byte it can take
  // is the one sampled on the fourth edge.
  task automatic release_ring_reset();
    @(posedge clk_ring);
    #1;
    rst_ring_n = 1'b1;
    ring_ready_tick = ring_ticks + 3;
  endtask

  task automatic pulse_ring_reset(input real delay_ns, input real width_ns);
    #(delay_ns);
    rst_ring_n = 1'b0;
    ring_reset_count = ring_reset_count + 1;
    ring_ready_tick = 64'h7FFF_FFFF_FFFF_FFFF;
    #(width_ns);
    release_ring_reset();
  endtask

  task automatic pulse_smp_reset(input real delay_ns, input real width_ns);
    #(delay_ns);
    rst_smp_n = 1'b0;
    tables_valid = 0;
    window_loaded = RESET_WINDOW;
    #(width_ns);
    rst_smp_n = 1'b1;
  endtask

  // ==========================================================================
  // Streaming a vector file
  // ==========================================================================
  task automatic start_stream();
    stim_position = 0;
    samples_driven = 0;
    first_sync_cycle = -1;
    last_sync_cycle = -1;
    previous_sync_cycle = 0;
    stim_resyncs = 0;
    expect_position = 0;
    clear_output_counts();
    output_mode = OUTPUT_COMPARE;
    source = SOURCE_FILE;
  endtask

  task automatic finish_stream();
    longint limit;
    wait (source == SOURCE_IDLE);
    limit = smp_cycles + 4000;
    while (expect_position < expect_count && smp_cycles < limit) wait_smp(16);
    if (expect_position < expect_count)
      fail($sformatf("only %0d of %0d expected bins came out", expect_position, expect_count));
    wait_smp(1200);
  endtask

  // Enter RUN and wait until the sample port surely accepts: the first
  // frame boundary after RUN is at most 256 slots away.
  task automatic enter_run();
    reg_write(ADDR_MODE, MODE_RUN);
    wait_power_state(PS_RUN, 4);
    wait_smp(300);
  endtask

  // Settings of each vector scenario, as the generator states them
  int          scenario_delay;
  bit          scenario_closed;
  int          scenario_frames;
  logic [31:0] scenario_threshold;
  int          scenario_loads;
  int          scenario_final_delay;
  bit          scenario_low_weight;
  int          scenario_writes;
  int          scenario_write_line [8];
  int          scenario_write_delay [8];
  logic [31:0] scenario_window;
  bit          scenario_window_flag;
  bit          scenario_fit_known;
  logic [15:0] scenario_mean;
  logic [31:0] scenario_weight;

  task automatic timed_write(input int line, input int delay);
    scenario_write_line[scenario_writes] = line;
    scenario_write_delay[scenario_writes] = delay;
    scenario_writes = scenario_writes + 1;
  endtask

  task automatic scenario_settings(input string name);
    scenario_delay = RESET_DELAY;
    scenario_closed = 0;
    scenario_frames = 1;
    scenario_threshold = RESET_THRESHOLD;
    scenario_writes = 0;
    scenario_loads = 0;
    scenario_final_delay = -1;
    scenario_low_weight = 0;
    scenario_window = RESET_WINDOW;
    scenario_window_flag = 0;
    scenario_fit_known = 0;
    case (name)
      "holes": scenario_delay = 1023;
      "delays": begin
        timed_write(328, 528);
        timed_write(584, 560);
        timed_write(840, 544);
        timed_write(1096, 575);
        timed_write(1352, 300);
        timed_write(1608, 1023);
        timed_write(1864, 0);
        timed_write(2120, 705);
      end
      "saturation": timed_write(1352, 544);
      "loop": begin
        scenario_closed = 1;
        scenario_frames = 8;
        scenario_threshold = 32'h10;
        scenario_loads = 2;
        scenario_final_delay = 350;
      end
      "balanced": begin
        scenario_closed = 1;
        scenario_frames = 8;
        scenario_threshold = 32'hA0;
        scenario_low_weight = 1;
      end
      "window": begin
        scenario_closed = 1;
        scenario_frames = 8;
        scenario_threshold = 32'h10;
        scenario_loads = 2;
        scenario_final_delay = 400;
        scenario_window = 32'h0258_0190;
        scenario_window_flag = 1;
        scenario_fit_known = 1;
        scenario_mean = 16'd407;
        scenario_weight = 32'd223;
      end
      "window_empty": begin
        scenario_closed = 1;
        scenario_frames = 8;
        scenario_threshold = 32'h10;
        scenario_final_delay = 512;
        scenario_window = 32'h0190_0258;
        scenario_window_flag = 1;
        scenario_fit_known = 1;
        scenario_mean = 16'd1287;
        scenario_weight = 32'd230;
      end
      default: ;
    endcase
    if (scenario_writes > 0) begin
      scenario_loads = scenario_writes;
      scenario_final_delay = scenario_write_delay[scenario_writes - 1];
    end
  endtask

  // Tables, DELAY and loop registers in HOLD, as every scenario starts
  task automatic vector_prepare(input string name, input bit first);
    logic [31:0] data;
    read_vectors(name);
    scenario_settings(name);
    if (first) begin
      power_up();
      check_reset_registers();
    end
    output_mode = OUTPUT_QUIET;
    reg_write(ADDR_LOOP_CTRL, 32'h0);
    reg_write(ADDR_MODE, MODE_HOLD);
    wait_power_state(PS_HOLD, 16);
    load_tables();
    reg_read(ADDR_DELAY, data);
    if (data[9:0] != 10'(scenario_delay)) set_delay(10'(scenario_delay));
    reg_write(ADDR_INT_FRAMES, scenario_frames);
    reg_write(ADDR_WAIT_FRAMES, 32'h0);
    reg_write(ADDR_THRESHOLD, scenario_threshold);

    // DELAY_WINDOW is written only when it differs, so that runs without a
    // window never address it
    if (scenario_window != window_loaded) begin
      reg_write(ADDR_DELAY_WINDOW, scenario_window);
      reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, scenario_window);
      window_loaded = scenario_window;
    end
    if (scenario_closed) clear_window_flag();

    if (scenario_closed) judge_fits(scenario_frames);
    reg_write(ADDR_LOOP_CTRL, {31'b0, scenario_closed});
  endtask

  // Bad frames in a window: frame starts at the FFT input (one every 256
  // slots plus one per resync) less the good frames that came out.
  task automatic check_bad_frames(input logic [31:0] count_start, input logic [31:0] count_end,
                                  input longint cycles, input longint good_frames, input int resyncs);
    longint counted;
    longint estimate;
    counted = longint'(count_end[15:0]) - longint'(count_start[15:0]);
    estimate = (cycles + 128) / 256 + resyncs - good_frames;
    if (counted < estimate - 2 || counted > estimate + 2)
      fail($sformatf("BAD_FRAMES rose by %0d over %0d cycles with %0d good frames and %0d resyncs, expected about %0d",
                     counted, cycles, good_frames, resyncs, estimate));
  endtask

  // RUN, stream with the timed DELAY writes, compare, back to HOLD
  task automatic vector_play(input string name);
    logic [31:0] bad_before;
    logic [31:0] bad_after;
    logic [31:0] loads_before;
    logic [31:0] data;
    longint      cycle_before;
    int          fits_before;
    fits_before = sbs_sram_pkg::fits_checked;
    reg_read(ADDR_LOAD_COUNT, loads_before);
    enter_run();
    reg_read(ADDR_BAD_FRAMES, bad_before);
    cycle_before = smp_cycles;
    start_stream();

    // each write starts two lines into its window and is taken about
    // 70 lines later, well inside the 200-line window
    for (int w = 0; w < scenario_writes; w++) begin
      wait (stim_position >= scenario_write_line[w] + 2);
      reg_write(ADDR_DELAY, 32'(scenario_write_delay[w]));
      if (stim_position >= scenario_write_line[w] + 200)
        fail($sformatf("DELAY write %0d finished at line %0d, after its window", w, stim_position));
    end
    finish_stream();
    reg_read(ADDR_BAD_FRAMES, bad_after);
    check_bad_frames(bad_before, bad_after, smp_cycles - cycle_before, frames_seen, stim_resyncs);

    reg_read(ADDR_LOAD_COUNT, data);
    if (data[15:0] - loads_before[15:0] != 16'(scenario_loads))
      fail($sformatf("%s: %0d delay loads, expected %0d", name, data[15:0] - loads_before[15:0], scenario_loads));
    if (scenario_final_delay >= 0) reg_expect(ADDR_DELAY, 32'h3FF, 32'(scenario_final_delay));
    reg_read(ADDR_STATUS, data);
    if (data[2] != scenario_low_weight)
      fail($sformatf("%s: low weight flag %0b, expected %0b", name, data[2], scenario_low_weight));
    if (data[3]) fail($sformatf("%s: cross-spectrum saturation flagged", name));
    if (data[6] != scenario_window_flag)
      fail($sformatf("%s: window flag %0b, expected %0b", name, data[6], scenario_window_flag));
    if (scenario_fit_known) begin
      reg_expect(ADDR_LOOP_MEAN, 32'hFFFF, 32'(scenario_mean));
      reg_expect(ADDR_LOOP_WEIGHT, 32'hFFFF_FFFF, scenario_weight);
    end
    if (scenario_closed && sbs_sram_pkg::fits_checked - fits_before < (scenario_loads > 0 ? scenario_loads : 1))
      fail($sformatf("%s: %0d fits judged at the cross-spectrum banks", name, sbs_sram_pkg::fits_checked - fits_before));

    // clear on write
    reg_write(ADDR_BAD_FRAMES, 32'h0);
    reg_read(ADDR_BAD_FRAMES, bad_after);
    if (bad_after[15:0] > 16'd1)
      fail($sformatf("BAD_FRAMES reads %0d right after a clearing write", bad_after[15:0]));

    sbs_sram_pkg::bank_check = 0;
    reg_write(ADDR_LOOP_CTRL, 32'h0);
    reg_write(ADDR_MODE, MODE_HOLD);
    wait_power_state(PS_HOLD, 16);
    output_mode = OUTPUT_QUIET;
    wait_smp(300);
    $display("%s: %0d bins compared, %0d frames", name, expect_position, frames_seen);
  endtask

  task automatic vector_run(input string first_name, input string second_name);
    vector_prepare(first_name, 1);
    vector_play(first_name);
    if (second_name != "") begin
      vector_prepare(second_name, 0);
      vector_play(second_name);
    end
  endtask

  task automatic run_loop_vectors();
    vector_run("loop", "balanced");
    vector_prepare("window", 0);
    vector_play("window");
    vector_prepare("window_empty", 0);
    vector_play("window_empty");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_workload();
    real    samples_per_cycle;
    real    bins_per_cycle;
    longint samples;
    longint sample_cycles;
    longint bin_count;
    longint bin_cycles;
    vector_run("workload", "");

    samples = samples_at_last_sync - samples_at_first_sync;
    sample_cycles = last_sync_cycle - first_sync_cycle;
    bin_count = bins_at_last_frame;
    bin_cycles = last_frame_cycle - first_frame_cycle;
    if (sample_cycles <= 0 || bin_cycles <= 0)
      fail("workload too short for the throughput figures (needs two input and two output frames)");
    samples_per_cycle = real'(samples) / real'(sample_cycles);
    bins_per_cycle = real'(bin_count) / real'(bin_cycles);
    $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    $display("FIGURE bins_per_cycle %0.4f", bins_per_cycle);
    if (samples != sample_cycles)
      fail($sformatf("%0d samples accepted over %0d cycles", samples, sample_cycles));
    if (bin_count != bin_cycles)
      fail($sformatf("%0d bins out over %0d cycles", bin_count, bin_cycles));
  endtask

  // Every coefficient step is loaded once before the stream (DR-5).
  task automatic run_delays();
    vector_prepare("delays", 1);
    for (int s = 1; s < 64 + unroll_stop; s++)
      set_delay(10'((s * 7 % 16) * 64 + s));
    set_delay(10'(scenario_delay));
    vector_play("delays");
  endtask

  // ------------------------------------------------------------------------
  // Tracking loop
  // ------------------------------------------------------------------------
  real comb_one_sided [32];
  real comb_both_sides [32];

  task automatic make_combs();
    for (int b = 0; b < 8; b++) begin
      comb_one_sided[b] = real'(36 + b);
      comb_one_sided[8 + b] = -real'(86 + b);
      comb_both_sides[b] = real'(36 + b);
      comb_both_sides[8 + b] = -real'(36 + b);
      comb_both_sides[16 + b] = real'(86 + b);
      comb_both_sides[24 + b] = -real'(86 + b);
    end
    comb_amplitude = 10.0;
  endtask

  task automatic loop_setup(input int frames, input logic [31:0] threshold);
    power_up();
    check_reset_registers();
    output_mode = OUTPUT_QUIET;
    reg_write(ADDR_MODE, MODE_HOLD);
    wait_power_state(PS_HOLD, 4);
    make_loop_tables();
    load_tables();
    reg_write(ADDR_INT_FRAMES, frames);
    reg_write(ADDR_WAIT_FRAMES, 0);
    reg_write(ADDR_THRESHOLD, threshold);
    reg_write(ADDR_LOOP_CTRL, 32'h0);
    enter_run();
    output_mode = OUTPUT_FREE;
    make_combs();
    comb_slot = 0;
    comb_setup(16, comb_one_sided, 0.0, 0);
    source = SOURCE_COMB;
  endtask

  // Follows the closed loop until `loads` more delays were applied. Every
  // delay read after the first settle_loads loads must lie within the
  // tolerance of target; the first load must go the right way.
  task automatic follow_loop(input int loads, input int settle_loads, input int start_delay, input real target,
                             input longint cycle_limit, output longint cycles_per_load);
    logic [31:0] count_start;
    logic [31:0] count;
    logic [31:0] delay;
    logic [31:0] status;
    longint      limit;
    longint      first_load_cycle;
    int          seen;
    int          first_delay;
    bit          integrate_seen;
    int          fits_start;
    fits_start = sbs_sram_pkg::fits_checked;
    reg_read(ADDR_LOAD_COUNT, count_start);
    limit = smp_cycles + cycle_limit;
    first_load_cycle = -1;
    first_delay = -1;
    integrate_seen = 0;
    seen = 0;
    while (seen < loads) begin
      if (smp_cycles > limit)
        fail($sformatf("loop applied only %0d of %0d loads in %0d cycles", seen, loads, cycle_limit));
      reg_read(ADDR_LOAD_COUNT, count);
      reg_read(ADDR_DELAY, delay);
      reg_read(ADDR_STATUS, status);
      seen = int'(count[15:0] - count_start[15:0]);
      if (status[5:4] == 2'd1) integrate_seen = 1;
      if (status[3]) fail("cross-spectrum saturation flagged with small content");
      if (status[2]) fail($sformatf("loop reports low weight with one-sided content (delay %0d)", delay[9:0]));
      if (seen >= 1 && first_delay < 0) begin
        first_delay = int'(delay[9:0]);
        first_load_cycle = smp_cycles;
        if ((real'(first_delay) - real'(start_delay)) * (target - real'(start_delay)) <= 0.0
            || magnitude(real'(first_delay) - target) > magnitude(real'(start_delay) - target) / 2.0)
          fail($sformatf("first loop load went from %0d to %0d, true value %0.1f", start_delay, first_delay, target));
      end
      if (seen > settle_loads && magnitude(real'(delay[9:0]) - target) > real'(DELAY_TOLERANCE))
        fail($sformatf("delay %0d after %0d loads, true value %0.1f +/- %0d", delay[9:0], seen, target, DELAY_TOLERANCE));
    end
    if (!integrate_seen) fail("loop phase INTEGRATE never seen in STATUS");
    if (sbs_sram_pkg::bank_check && sbs_sram_pkg::fits_checked - fits_start < seen)
      fail($sformatf("%0d fits judged at the cross-spectrum banks for %0d loads", sbs_sram_pkg::fits_checked - fits_start, seen));
    cycles_per_load = (smp_cycles - first_load_cycle) / (seen > 1 ? seen - 1 : 1);
    $display("loop: %0d loads, delay %0d, true value %0.1f, %0d cycles a load", seen, delay[9:0], target, cycles_per_load);
  endtask

  // DR-1: one-sided lines in both sidebands converge from an offset; then
  // equal sideband power loads nothing.
  task automatic run_loop();
    real         target;
    longint      period;
    logic [31:0] weight;
    logic [31:0] mean;
    logic [31:0] count;
    logic [31:0] count_now;
    logic [31:0] delay;
    logic [31:0] delay_now;
    logic [31:0] status;
    longint      limit;
    loop_setup(16, 32'd8);
    comb_setup(16, comb_one_sided, 1.3, 0);
    target = 512.0 - 64.0 * 1.3;
    wait_smp(512);
    judge_fits(16);
    reg_write(ADDR_LOOP_CTRL, 32'h1);
    follow_loop(3, 1, 512, target, 40000, period);

    reg_read(ADDR_LOOP_MEAN, mean);
    if (magnitude(real'($signed(mean[15:0]))) > real'(8 * DELAY_TOLERANCE + 32))
      fail($sformatf("LOOP_MEAN %0d after convergence", $signed(mean[15:0])));
    reg_read(ADDR_LOOP_WEIGHT, weight);
    if (weight < 32'd8) fail($sformatf("LOOP_WEIGHT %0d below THRESHOLD after loads", weight));
    $display("loop: one-sided weight %0d", weight);

    // equal sideband power, incoherent between sidebands
    comb_setup(32, comb_both_sides, 1.3, 1);
    reg_write(ADDR_THRESHOLD, weight / 2);
    wait_smp(int'(period * 13 / 10));
    reg_read(ADDR_LOAD_COUNT, count);
    reg_read(ADDR_DELAY, delay);
    limit = smp_cycles + period * 5 / 2;
    while (smp_cycles < limit) begin
      reg_read(ADDR_LOAD_COUNT, count_now);
      if (count_now[15:0] != count[15:0])
        fail($sformatf("equal sideband power loaded a delay (LOAD_COUNT %0d -> %0d)", count[15:0], count_now[15:0]));
      wait_smp(400);
    end
    reg_read(ADDR_DELAY, delay_now);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_LOOP_WEIGHT, weight);
    if (delay_now[9:0] != delay[9:0]) fail("delay changed with equal sideband power");
    if (!status[2]) fail($sformatf("low weight not reported with equal sideband power, STATUS %08h weight %0d", status, weight));
    $display("loop: equal-power weight %0d", weight);
    window_limits();
  endtask

  // DR-2: M = 1 and M = 2 with WAIT = 0
  task automatic run_loop_fast();
    real         target;
    longint      period;
    longint      waited;
    logic [31:0] status;
    logic [31:0] data;
    int          reads;
    loop_setup(1, 32'd4);
    comb_setup(16, comb_one_sided, -0.8, 0);
    target = 512.0 + 64.0 * 0.8;
    wait_smp(512);
    judge_fits(1);
    reg_write(ADDR_LOOP_CTRL, 32'h1);
    follow_loop(6, 2, 512, target, 40000, period);

    // open the loop, move away and close again at M = 2. The integration
    // cut by the opening is not judged.
    sbs_sram_pkg::bank_check = 0;
    reg_write(ADDR_LOOP_CTRL, 32'h0);
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
      if (reads > 40) fail($sformatf("loop phase not idle after opening the loop, STATUS %08h", status));
    end while (status[5:4] != 2'd0);
    set_delay(10'd672);
    reg_write(ADDR_INT_FRAMES, 2);
    reg_expect(ADDR_INT_FRAMES, 32'h3FF, 32'd2);
    judge_fits(2);
    reg_write(ADDR_LOOP_CTRL, 32'h1);
    follow_loop(5, 2, 672, target, 50000, period);
    reg_read(ADDR_DELAY, data);

    // WAIT_FRAMES lengthens every round by that many frames
    reg_write(ADDR_WAIT_FRAMES, 24);
    load_period(3, 80000, waited);
    if (magnitude(real'(waited - period) - 24.0 * 256.0) > 2.0 * 256.0)
      fail($sformatf("WAIT_FRAMES 24: %0d cycles a load, against %0d with WAIT_FRAMES 0", waited, period));
    $display("loop_fast: %0d cycles a load with WAIT_FRAMES 24, %0d with 0", waited, period);
    window_cases();
  endtask

  // Mean spacing in clk_smp cycles of the next loads, from LOAD_COUNT
  task automatic load_period(input int loads, input longint cycle_limit, output longint spacing);
    logic [31:0] count;
    logic [31:0] count_start;
    longint      limit;
    longint      first_cycle;
    int          seen;
    reg_read(ADDR_LOAD_COUNT, count_start);
    limit = smp_cycles + cycle_limit;
    first_cycle = -1;
    seen = 0;
    while (seen < loads + 1) begin
      if (smp_cycles > limit)
        fail($sformatf("only %0d loads in %0d cycles", seen, cycle_limit));
      reg_read(ADDR_LOAD_COUNT, count);
      if (int'(count[15:0] - count_start[15:0]) > seen) begin
        seen = int'(count[15:0] - count_start[15:0]);
        if (seen == 1) first_cycle = smp_cycles;
      end
    end
    spacing = (smp_cycles - first_cycle) / loads;
  endtask

  // ------------------------------------------------------------------------
  // Delay window
  // ------------------------------------------------------------------------
  // One-sided comb whose ideal delay is `delay` steps, which may lie outside
  // 0 to 1,023. The old comb is flushed from the pipeline before the caller
  // closes the loop, so that the first fit sees the new content only.
  task automatic comb_for_delay(input real delay);
    comb_setup(16, comb_one_sided, (512.0 - delay) / 64.0, 0);
    wait_smp(1024);
  endtask

  // STATUS shows phase 0 as soon as the loop is open, also while a FIT in
  // progress completes, so settle_cycles must cover a whole FIT (about
  // 4,800 cycles) wherever one can be running.
  task automatic open_loop(input int settle_cycles);
    logic [31:0] status;
    int          reads;
    sbs_sram_pkg::bank_check = 0;
    reg_write(ADDR_LOOP_CTRL, 32'h0);
    wait_smp(settle_cycles);
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
      if (reads > 60) fail($sformatf("loop phase not idle after opening the loop, STATUS %08h", status));
    end while (status[5:4] != 2'd0);
  endtask

  task automatic close_loop(input int frames, output logic [31:0] count_start);
    reg_read(ADDR_LOAD_COUNT, count_start);
    judge_fits(frames);
    reg_write(ADDR_LOOP_CTRL, 32'h1);
  endtask

  task automatic wait_fit_phase();
    logic [31:0] status;
    longint      limit;
    limit = smp_cycles + 12000;
    do begin
      if (smp_cycles > limit) fail("loop phase FIT not seen in STATUS");
      reg_read(ADDR_STATUS, status);
    end while (status[5:4] != 2'd2);
  endtask

  // Polls STATUS through the next FIT; after is the first read past its
  // end. The FIT ends where the phase leaves FIT or, where the next FIT
  // follows at once, where bit 2 or bit 6 changes from its value at the
  // FIT's first read. Bit 6 changes only as a FIT ends, at least 4,471
  // cycles after STATUS first shows FIT, so every read up to then must show
  // flag_before.
  task automatic watch_fit(input bit flag_before, output logic [31:0] after);
    logic [31:0] status;
    longint      limit;
    longint      fit_seen;
    bit          fitting;
    bit          low_first;
    limit = smp_cycles + 12000;
    fitting = 0;
    low_first = 0;
    fit_seen = 0;
    forever begin
      if (smp_cycles > limit) fail("no FIT ended within 12000 cycles");
      reg_read(ADDR_STATUS, status);
      if (status[5:4] == 2'd2) begin
        if (!fitting) begin
          fitting = 1;
          fit_seen = smp_cycles;
          low_first = status[2];
        end else if ((status[6] != flag_before || status[2] != low_first) && smp_cycles - fit_seen >= 4000) begin
          break;
        end
      end else if (fitting) begin
        break;
      end
      if (status[6] != flag_before)
        fail($sformatf("STATUS %08h before the FIT ended, window flag expected %0b", status, flag_before));
    end
    after = status;
  endtask

  // Waits until exactly `loads` loads followed count_start; returns DELAY
  task automatic wait_loads(input logic [31:0] count_start, input int loads, output int delay);
    logic [31:0] count;
    logic [31:0] data;
    longint      limit;
    limit = smp_cycles + 8000 * loads;
    do begin
      if (smp_cycles > limit) fail($sformatf("%0d of %0d loads in %0d cycles", count[15:0] - count_start[15:0], loads, 8000 * loads));
      reg_read(ADDR_LOAD_COUNT, count);
    end while (int'(count[15:0] - count_start[15:0]) < loads);
    if (int'(count[15:0] - count_start[15:0]) != loads)
      fail($sformatf("%0d loads where %0d were expected", count[15:0] - count_start[15:0], loads));
    reg_read(ADDR_DELAY, data);
    delay = int'(data[9:0]);
  endtask

  // Limited and low-weight fits with targets beyond the delay range, at
  // M = 1 and LOOP_SHIFT 0 so that each fit loads its whole target
  task automatic window_limits();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] data;
    int          delay;
    open_loop(6000);
    reg_write(ADDR_INT_FRAMES, 1);
    reg_write(ADDR_THRESHOLD, 4);
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, RESET_WINDOW);

    // target 4224 with the reset window: 1,023 is loaded, and a target
    // narrower than 14 bits would wrap to a negative value and load 0
    set_delay(10'd1000);
    clear_window_flag();
    comb_for_delay(4224.0);
    close_loop(1, count);
    watch_fit(0, status);
    if (!status[6]) fail($sformatf("window flag clear as the phase left a limited FIT, STATUS %08h", status));
    wait_loads(count, 1, delay);
    if (delay != 1023) fail($sformatf("target 4224 with the reset window loaded %0d, expected 1023", delay));
    open_loop(0);

    // STATUS bit 6 is sticky and cleared only by a 1 in data bit 6
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h41);
    reg_write(ADDR_STATUS, 32'hFFFF_FFBF);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h41);
    reg_write(ADDR_STATUS, 32'h40);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h01);

    // target -100 from delay 10 loads the lower bound 0, not the upper
    set_delay(10'd10);
    comb_for_delay(-100.0);
    close_loop(1, count);
    watch_fit(0, status);
    if (!status[6]) fail($sformatf("window flag clear after a fit with target -100, STATUS %08h", status));
    wait_loads(count, 1, delay);
    if (delay != 0) fail($sformatf("target -100 with the reset window loaded %0d, expected 0", delay));
    open_loop(0);

    // window 512 to 1,023 holds target 700, which is loaded as it is
    reg_write(ADDR_DELAY_WINDOW, 32'h03FF_0200);
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h03FF_0200);
    set_delay(10'd600);
    clear_window_flag();
    comb_for_delay(700.0);
    close_loop(1, count);
    watch_fit(0, status);
    if (status[6]) fail($sformatf("window flag set by target 700 inside 512 to 1023, STATUS %08h", status));
    wait_loads(count, 1, delay);
    if (magnitude(real'(delay) - 700.0) > real'(DELAY_TOLERANCE))
      fail($sformatf("target 700 inside 512 to 1023 loaded %0d", delay));
    open_loop(0);

    // low weight: the window is not compared and nothing is loaded
    reg_write(ADDR_DELAY_WINDOW, 32'h0258_01F4);
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    clear_window_flag();
    reg_read(ADDR_DELAY, data);
    close_loop(1, count);
    watch_fit(0, status);
    if (status[6] || !status[2]) fail($sformatf("low-weight fit outside the window: STATUS %08h", status));
    open_loop(0);
    reg_expect(ADDR_LOAD_COUNT, 32'hFFFF, count);
    reg_expect(ADDR_DELAY, 32'h3FF, data);
    reg_expect(ADDR_STATUS, 32'h44, 32'h04);
    $display("loop: window limits at 0 and 1023, 512 to 1023 and low weight checked");
  endtask

  // Window 500 to 600 entered from outside, a window written during a FIT,
  // the loop opened during a FIT, an empty window and the resets
  task automatic window_cases();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] data;
    logic [31:0] mean;
    int          delay;
    int          delay_before;
    int          fits_before;
    int          fits_ended;
    bit          fitting;
    bit          integrate_after;
    bit          back_to_back;
    bit          flag_clear;
    longint      limit;
    longint      fit_cycle;
    open_loop(6000);
    reg_write(ADDR_WAIT_FRAMES, 0);
    reg_write(ADDR_INT_FRAMES, 1);

    // DELAY with the loop open is loaded as written outside the window, and
    // a target inside the window is then loaded as it is
    reg_write(ADDR_DELAY_WINDOW, 32'h0258_01F4);
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h0258_01F4);
    set_delay(10'd800);
    clear_window_flag();
    comb_for_delay(550.0);
    close_loop(1, count);
    watch_fit(0, status);
    if (status[6]) fail($sformatf("window flag set by target 550 inside 500 to 600, STATUS %08h", status));
    wait_loads(count, 1, delay);
    if (magnitude(real'(delay) - 550.0) > real'(DELAY_TOLERANCE))
      fail($sformatf("target 550 from delay 800 with window 500 to 600 loaded %0d", delay));

    // loop opened during a FIT and DELAY moved to 700 well before the
    // correction is formed (about 4,500 cycles in): target 700 lies above
    // the window, so the FIT sets bit 6 and loads nothing
    wait_fit_phase();
    fit_cycle = smp_cycles;
    reg_write(ADDR_LOOP_CTRL, 32'h0);
    reg_read(ADDR_LOAD_COUNT, count);
    reg_write(ADDR_DELAY, 32'd700);
    do begin
      if (smp_cycles > fit_cycle + 2500) fail("DELAY 700 not applied within 2500 cycles of the FIT start");
      reg_read(ADDR_DELAY, data);
    end while (data[9:0] != 10'd700);
    reg_expect(ADDR_STATUS, 32'h40, 32'h0);
    wait_smp(int'(fit_cycle + 6000 - smp_cycles));
    reg_read(ADDR_STATUS, status);
    if (!status[6] || status[5:4] != 2'd0)
      fail($sformatf("FIT with target 700 after the loop opened: STATUS %08h", status));
    reg_expect(ADDR_LOAD_COUNT, 32'hFFFF, count + 1);
    reg_expect(ADDR_DELAY, 32'h3FF, 32'd700);
    sbs_sram_pkg::bank_check = 0;

    // from delay 800, target 400 loads the bound nearer to target (500)
    comb_for_delay(400.0);
    set_delay(10'd800);
    clear_window_flag();
    close_loop(1, count);
    watch_fit(0, status);
    if (!status[6]) fail($sformatf("window flag clear after target 400 with window 500 to 600, STATUS %08h", status));
    wait_loads(count, 1, delay);
    if (delay != 500) fail($sformatf("target 400 from delay 800 with window 500 to 600 loaded %0d, expected 500", delay));

    // a window written during a FIT reads back at once and is used from the
    // next FIT on. The FIT takes the window when its estimator starts, at
    // most 258 cycles after STATUS first shows FIT.
    reg_read(ADDR_LOAD_COUNT, count);
    wait_fit_phase();
    wait_smp(260);
    reg_write(ADDR_DELAY_WINDOW, 32'h02BC_012C);
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h02BC_012C);
    reg_read(ADDR_STATUS, status);
    if (status[5:4] != 2'd2) fail($sformatf("FIT over before the window write was read back, STATUS %08h", status));
    wait_loads(count, 1, delay);
    if (delay != 500) fail($sformatf("FIT with the window written during it loaded %0d, expected 500", delay));
    clear_window_flag();
    wait_loads(count, 2, delay);
    if (magnitude(real'(delay) - 400.0) > real'(DELAY_TOLERANCE))
      fail($sformatf("target 400 with window 300 to 700 loaded %0d", delay));
    reg_expect(ADDR_STATUS, 32'h40, 32'h0);

    // lower above upper: fits pass and load nothing, set bit 6, clear bit 2,
    // update LOOP_MEAN and go on to the next integration without a LOAD.
    // A FIT ends where the phase leaves FIT or, where the next FIT follows
    // at once, where bit 6, cleared during the FIT, is set again. An
    // integration after the first fit shows in the phase or, where it runs
    // beside a FIT, in the next fit judged at the banks.
    open_loop(0);
    comb_for_delay(700.0);
    reg_write(ADDR_DELAY_WINDOW, 32'h00C8_0384);
    clear_window_flag();
    reg_read(ADDR_DELAY, data);
    delay_before = int'(data[9:0]);
    fits_before = sbs_sram_pkg::fits_checked;
    close_loop(1, count);
    fits_ended = 0;
    fitting = 0;
    integrate_after = 0;
    back_to_back = 0;
    flag_clear = 1;
    fit_cycle = 0;
    limit = smp_cycles + 16000;
    while (fits_ended < 2) begin
      if (smp_cycles > limit) fail($sformatf("%0d fits ended with lower above upper", fits_ended));
      reg_read(ADDR_STATUS, status);
      if (status[5:4] == 2'd3) fail($sformatf("phase LOAD with lower above upper, STATUS %08h", status));
      if (status[5:4] == 2'd2 && !fitting) begin
        fitting = 1;
        fit_cycle = smp_cycles;
        if (!flag_clear) begin
          clear_window_flag();
          flag_clear = 1;
        end
      end else if (status[5:4] == 2'd2 && flag_clear && status[6]) begin
        if (smp_cycles - fit_cycle < 4000)
          fail($sformatf("window flag set %0d cycles after STATUS showed FIT, STATUS %08h", smp_cycles - fit_cycle, status));
        fits_ended++;
        back_to_back = 1;
        if (status[2]) fail($sformatf("fit with lower above upper: STATUS %08h", status));
        fit_cycle = smp_cycles;
        if (fits_ended < 2) clear_window_flag();
      end else if (status[5:4] != 2'd2 && fitting) begin
        fitting = 0;
        flag_clear = 0;
        fits_ended++;
        if (!status[6] || status[2]) fail($sformatf("fit with lower above upper: STATUS %08h", status));
      end
      if (fits_ended > 0 && status[5:4] == 2'd1) integrate_after = 1;
    end
    if (back_to_back && sbs_sram_pkg::fits_checked - fits_before >= 2) integrate_after = 1;
    if (!integrate_after) fail("no INTEGRATE between fits with lower above upper");
    reg_expect(ADDR_LOAD_COUNT, 32'hFFFF, count);
    reg_expect(ADDR_DELAY, 32'h3FF, 32'(delay_before));
    reg_read(ADDR_LOOP_MEAN, mean);
    if (magnitude(real'($signed(mean[15:0])) - 8.0 * (real'(delay_before) - 700.0)) > real'(8 * DELAY_TOLERANCE + 32))
      fail($sformatf("LOOP_MEAN %0d with lower above upper at delay %0d, target 700", $signed(mean[15:0]), delay_before));
    if (sbs_sram_pkg::fits_checked - fits_before < 2)
      fail($sformatf("%0d fits judged at the banks with lower above upper", sbs_sram_pkg::fits_checked - fits_before));

    // a clk_ring reset keeps the window and bit 6, a clk_smp reset clears them
    open_loop(6000);
    pulse_ring_reset(100.0, ring_period * 2.3);
    wait (ring_ticks >= ring_ready_tick);
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h00C8_0384);
    reg_expect(ADDR_STATUS, 32'h40, 32'h40);
    source = SOURCE_IDLE;
    pulse_smp_reset(100.0, smp_period * 20.0);
    recover_smp();
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, RESET_WINDOW);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);
    $display("loop_fast: window cases checked, final LOOP_MEAN %0d", $signed(mean[15:0]));
  endtask

  // ------------------------------------------------------------------------
  // Tables and modes (DR-8, DR-10)
  // ------------------------------------------------------------------------
  task automatic expect_status(input bit write, input logic [15:0] address, input logic [31:0] data,
                               input logic [7:0] expected, input string what);
    logic [7:0]  status;
    logic [31:0] rdata;
    ring_access(write, address, data, status, rdata);
    if (status != expected)
      fail($sformatf("%s: %s %04h gave status %0d, expected %0d", what, write ? "write" : "read", address, status, expected));
  endtask

  // In HOLD: writes MODE = STANDBY just after a frame boundary of the port
  // tracker, then a coefficient word, which must be refused (section 6.3).
  // Zero samples with a sync every 256 slots fix the boundaries; the port
  // accepts nothing in HOLD. The MODE write is taken about 70 slots after
  // it starts (slot 45), and the coefficient access 160 slots after that
  // (slot 205), about 45 slots clear of the enable edge on either side, so
  // the state is still HOLD for the access.
  localparam int HOLD_EXIT_SLOT = 230;

  task automatic hold_exit_access(input logic [31:0] value);
    comb_count = 0;
    comb_slot = 0;
    source = SOURCE_COMB;
    wait (comb_slot >= 300 && comb_slot % 256 == HOLD_EXIT_SLOT);
    reg_write(ADDR_MODE, MODE_STANDBY);
    expect_status(1, ADDR_COEF + 16'd5, value, ST_BUSY, "HOLD with STANDBY requested");
    source = SOURCE_IDLE;
  endtask

  task automatic run_tables();
    logic [31:0] data;
    logic [31:0] old_gain;
    logic [31:0] status;
    int          busy;
    int          frames_before_hold;
    int          delay;

    read_vectors("workload");
    scenario_settings("workload");
    delay = scenario_delay;
    power_up();
    output_mode = OUTPUT_QUIET;

    // STANDBY: every table access is refused
    expect_status(1, ADDR_COEF + 16'd5, 32'h1234_5678, ST_BUSY, "STANDBY");
    expect_status(1, ADDR_GAIN + 16'd9, 32'h1234_5678, ST_BUSY, "STANDBY");
    expect_status(0, ADDR_COEF + 16'd5, 32'h0, ST_BUSY, "STANDBY");
    expect_status(0, ADDR_GAIN + 16'd9, 32'h0, ST_BUSY, "STANDBY");

    // right after leaving STANDBY: refused while not ready, then performed
    reg_write(ADDR_MODE, MODE_HOLD);
    reg_access_retry(1, ADDR_GAIN + 16'd9, 32'h0BAD_F00D, 40, data, busy);
    reg_access_retry(1, ADDR_COEF + 16'd5, 32'h5566_7788, 40, data, busy);
    reg_expect(ADDR_GAIN + 16'd9, 32'hFFFF_FFFF, 32'h0BAD_F00D);
    reg_expect(ADDR_COEF + 16'd5, 32'hFFFF_FFFF, 32'h5566_7788);
    wait_power_state(PS_HOLD, 4);

    // HOLD with STANDBY requested: a table access is refused at once
    // (section 6.3), although the state stays HOLD until the enables fall
    // before the next frame boundary. Syncs at the port set the always-on
    // tracker, so that the MODE write lands just after a boundary and the
    // access about 160 slots later, before the state can leave HOLD.
    hold_exit_access(32'h3333_4444);

    // back to STANDBY: refused writes leave the tables alone
    wait_power_state(PS_STANDBY, 16);
    expect_status(1, ADDR_GAIN + 16'd9, 32'h1111_2222, ST_BUSY, "STANDBY");
    expect_status(1, ADDR_COEF + 16'd5, 32'h3333_4444, ST_BUSY, "STANDBY");
    wait_smp(600);
    reg_write(ADDR_MODE, MODE_HOLD);
    reg_access_retry(0, ADDR_GAIN + 16'd9, 32'h0, 40, data, busy);
    if (data != 32'h0BAD_F00D) fail($sformatf("gain word changed by a refused write: %08h", data));
    reg_access_retry(0, ADDR_COEF + 16'd5, 32'h0, 40, data, busy);
    if (data != 32'h5566_7788) fail($sformatf("coefficient word changed by a refused write: %08h", data));
    wait_power_state(PS_HOLD, 4);

    // full tables, then RUN with the workload
    load_tables();
    if (delay != RESET_DELAY) set_delay(10'(delay));
    enter_run();
    start_stream();
    wait_smp(600);

    // RUN: gain refused, coefficients readable and writable
    expect_status(1, ADDR_GAIN + 16'd0, 32'h7FFF_7FFF, ST_BUSY, "RUN");
    expect_status(0, ADDR_GAIN + 16'd0, 32'h0, ST_BUSY, "RUN");
    reg_expect(ADDR_COEF + 16'd33, 32'hFFFF_FFFF, coef_table[16][63:32]);
    reg_write(ADDR_COEF + 16'd33, coef_table[16][63:32]);
    reg_expect(ADDR_COEF + 16'd32, 32'hFFFF_FFFF, coef_table[16][31:0]);

    // HOLD in mid-stream: the gain write waits out the drain and the
    // frames that drain keep the old gain (checked against the vectors)
    wait (stim_position > stim_count / 2);
    old_gain = gain_table[0];
    frames_before_hold = int'(frames_seen);
    if (frames_before_hold == 0) fail("no frame came out in RUN before the HOLD write");
    reg_write(ADDR_MODE, MODE_HOLD);
    reg_access_retry(1, ADDR_GAIN + 16'd0, ~old_gain, 200, data, busy);
    if (busy == 0) fail("gain write right after HOLD was not refused while draining");
    reg_read(ADDR_STATUS, status);
    if (status[1:0] != PS_HOLD) fail($sformatf("gain write performed in power state %0d", status[1:0]));
    if (frames_seen < frames_before_hold) fail("frame count went back");
    output_mode = OUTPUT_QUIET;
    if (frame_position != -1) fail("frame still in flight in HOLD");
    $display("tables: %0d BUSY answers after HOLD, %0d whole frames out", busy, frames_seen);
    reg_expect(ADDR_GAIN + 16'd0, 32'hFFFF_FFFF, ~old_gain);
    reg_write(ADDR_GAIN + 16'd0, old_gain);
    source = SOURCE_IDLE;

    // spec_valid stays low through STANDBY and the mode changes
    reg_write(ADDR_MODE, MODE_STANDBY);
    wait_power_state(PS_STANDBY, 16);
    wait_smp(700);
    reg_write(ADDR_MODE, MODE_RUN);
    wait_power_state(PS_RUN, 4);
    wait_smp(1500);
    reg_write(ADDR_MODE, MODE_HOLD);
    wait_power_state(PS_HOLD, 16);

    // RUN to STANDBY straight from a stream, then RUN again
    enter_run();
    start_stream();
    wait (stim_position > stim_count / 3);
    reg_write(ADDR_MODE, MODE_STANDBY);
    wait_power_state(PS_STANDBY, 20);
    output_mode = OUTPUT_QUIET;
    if (frame_position != -1) fail("frame still in flight in STANDBY");
    if (expect_position == 0) fail("no frame came out before STANDBY");
    source = SOURCE_IDLE;
    wait_smp(700);
    expect_status(1, ADDR_GAIN + 16'd3, 32'h0, ST_BUSY, "STANDBY after RUN");
    enter_run();
    start_stream();
    finish_stream();
  endtask

  // ------------------------------------------------------------------------
  // Each reset alone in mid-traffic
  // ------------------------------------------------------------------------
  task automatic run_resets();
    logic [7:0]  status;
    logic [31:0] data;
    int          tag;
    bit          sent;
    int          delay;
    vector_prepare("workload", 1);
    delay = scenario_delay;
    enter_run();
    start_stream();

    // rst_ring_n alone with an access in flight
    wait (stim_position > stim_count / 4);
    fork
      ring_access(0, ADDR_ID, 32'h0, status, data);
      pulse_ring_reset(real'(random_range(300, 700)), ring_period * 2.3);
    join
    if (status != ST_NONE) fail($sformatf("whole response (status %0d) across a ring reset", status));
    wait (ring_ticks >= ring_ready_tick);
    reg_expect(ADDR_MODE, 32'h3, MODE_RUN);
    reg_expect(ADDR_DELAY, 32'h3FF, 32'(delay));
    reg_read(ADDR_STATUS, data);
    if (data[1:0] != PS_RUN) fail("power state left RUN after a ring reset");

    // rst_smp_n alone with an access in flight
    wait (stim_position > stim_count / 2);
    fork
      ring_access(1, ADDR_THRESHOLD, 32'h2222_2222, status, data);
      begin
        pulse_smp_reset(real'(random_range(100, 900)), 120.0 * ring_period);
      end
      begin
        wait (!rst_smp_n);
        output_mode = OUTPUT_QUIET;
        wait_ring(3);
        if (!rst_smp_n) begin
          expect_status(0, ADDR_ID, 32'h0, ST_NOT_READY, "in clk_smp reset");
          expect_status(1, ADDR_WAIT_FRAMES, 32'h55, ST_NOT_READY, "in clk_smp reset");
        end
        raw_packet(8'd3, 1, ADDR_THRESHOLD, 32'h1357_9BDF);
        ring_send(20, tag, sent);
        if (!sent) fail("forwarding packet refused in clk_smp reset");
      end
    join
    wait (rst_smp_n);
    ring_access(1, ADDR_THRESHOLD, 32'h3333_3333, status, data);
    if (status != ST_OK) fail($sformatf("access in the first ring cycle after clk_smp reset: status %0d", status));
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h3333_3333);
    reg_expect(ADDR_WAIT_FRAMES, 32'hFF, 32'h0);
    reg_expect(ADDR_MODE, 32'h3, MODE_STANDBY);
    reg_expect(ADDR_DELAY, 32'h3FF, RESET_DELAY);
    reg_expect(ADDR_STATUS, 32'h3F, 32'h0);
    reg_expect(ADDR_LOAD_COUNT, 32'hFFFF, 32'h0);
    source = SOURCE_IDLE;

    // request left high across a clk_smp reset: the clock is held so that
    // the request cannot be taken before the reset
    fork
      ring_access(1, ADDR_THRESHOLD, 32'h4444_4444, status, data);
      begin
        wait_ring(5);
        smp_clock_hold = 1;
        wait_ring(5);
        rst_smp_n = 1'b0;
        tables_valid = 0;
        #(ring_period * 0.4);
        smp_clock_hold = 0;
        wait_ring(16);
        rst_smp_n = 1'b1;
      end
    join
    if (status != ST_NOT_READY) fail($sformatf("request cut by a clk_smp reset answered status %0d", status));
    wait_ring(30);
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, RESET_THRESHOLD);

    // tables are undefined after the reset: rewrite them and replay
    reg_write(ADDR_MODE, MODE_HOLD);
    wait_power_state(PS_HOLD, 4);
    reg_read(ADDR_GAIN + 16'd7, data);
    if (data == gain_table[7]) fail("gain word 7 survived the clk_smp reset");
    reg_read(ADDR_COEF + 16'd9, data);
    if (data == coef_table[4][63:32]) fail("coefficient word 4 survived the clk_smp reset");
    load_tables();
    if (delay != RESET_DELAY) set_delay(10'(delay));
    enter_run();
    start_stream();
    finish_stream();
    reset_clears_port();
  endtask

  // The spectrum outputs are 0 from the assertion of rst_smp_n on
  // (specification section 4), with no clock edge needed: clk_smp stops
  // in mid-frame, the reset falls, and the port must read 0 at once.
  task automatic reset_clears_port();
    bit flowing;
    output_mode = OUTPUT_FREE;
    stim_position = 0;
    source = SOURCE_FILE;
    flowing = 0;
    for (int c = 0; c < 3000 + unroll_stop; c++) begin
      @(negedge clk_smp);
      #(smp_period / 4.0);
      if (spec_valid && {spec_bin, spec_sideband} == 8'd20) begin
        flowing = 1;
        break;
      end
    end
    if (!flowing) fail("no frame came out before the reset with clk_smp stopped");
    smp_clock_hold = 1;
    #(smp_period);
    rst_smp_n = 1'b0;
    tables_valid = 0;
    source = SOURCE_IDLE;
    #(smp_period);
    if ({spec_re, spec_im, spec_bin, spec_sideband, spec_valid, spec_frame} != '0)
      fail($sformatf("spectrum outputs not cleared by rst_smp_n with clk_smp stopped: valid %0b bin %0d re %0d im %0d",
                     spec_valid, spec_bin, spec_re, spec_im));
    smp_clock_hold = 0;
    wait_smp(8);
    rst_smp_n = 1'b1;
    wait_smp(8);
  endtask

  // ------------------------------------------------------------------------
  // Reset at every phase of a handshake (DR-6, DR-7)
  // ------------------------------------------------------------------------
  task automatic recover_smp();
    logic [7:0]  status;
    logic [31:0] data;
    for (int t = 0; t < 10 + unroll_stop; t++) begin
      ring_access(0, ADDR_ID, 32'h0, status, data);
      if (status == ST_OK) begin
        if (data != ID_VALUE) fail($sformatf("ID reads %08h after a reset", data));
        return;
      end
      if (status != ST_NOT_READY && status != ST_BUSY)
        fail($sformatf("status %0d while recovering from a reset", status));
    end
    fail("clk_smp side not ready again after a reset");
  endtask

  task automatic run_handshake();
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    real         offset;
    int          steps;
    int          outcomes [6];
    for (int o = 0; o < 6; o++) outcomes[o] = 0;
    power_up();
    output_mode = OUTPUT_QUIET;
    steps = int'(9.0 * ring_period / smp_period);

    // rst_smp_n: write THRESHOLD, or read ID, with the reset landing at
    // every clk_smp phase from byte 6 to byte 15
    for (int s = 0; s < steps; s++) begin
      offset = 6.0 * ring_period + real'(s) * smp_period + real'(random_range(0, 999)) * smp_period / 1000.0;
      value = 32'hA500_0000 + s;
      fork
        ring_access(1, ADDR_THRESHOLD, value, status, data);
        begin
          @(negedge clk_ring);
          pulse_smp_reset(offset, smp_period * real'(s % 2 == 0 ? 2 : 9));
        end
      join
      outcomes[status]++;
      if (status != ST_OK && status != ST_NOT_READY)
        fail($sformatf("write cut by clk_smp reset at %0.1f ns: status %0d", offset, status));
      recover_smp();
      reg_read(ADDR_THRESHOLD, data);
      if (data != RESET_THRESHOLD && data != value)
        fail($sformatf("THRESHOLD %08h after a reset at %0.1f ns into a write of %08h", data, offset, value));
      if (data == value && status != ST_OK)
        fail($sformatf("write performed with status %0d (reset at %0.1f ns)", status, offset));
      reg_expect(ADDR_MODE, 32'h3, MODE_STANDBY);
      reg_expect(ADDR_DELAY, 32'h3FF, RESET_DELAY);

      if (s % 2 == 0) begin
        fork
          ring_access(0, ADDR_ID, 32'h0, status, data);
          begin
            @(negedge clk_ring);
            pulse_smp_reset(offset, smp_period * 3.0);
          end
        join
        if (status == ST_OK && data != ID_VALUE)
          fail($sformatf("OK read of ID gave %08h with a reset at %0.1f ns", data, offset));
        if (status != ST_OK && status != ST_NOT_READY)
          fail($sformatf("read cut by clk_smp reset: status %0d", status));
        recover_smp();
      end
    end
    $display("handshake: clk_smp reset sweep of %0d offsets, %0d OK, %0d NOT_READY", steps, outcomes[1], outcomes[3]);

    // rst_ring_n: the clk_smp side keeps its registers
    reg_write(ADDR_INT_FRAMES, 32'h155);
    reg_write(ADDR_WAIT_FRAMES, 32'hA5);
    reg_write(ADDR_LOOP_CTRL, 32'h50);
    previous = 32'h0F0F_0000;
    reg_write(ADDR_THRESHOLD, previous);
    steps = int'(10.0 * ring_period / smp_period);
    for (int s = 0; s < steps; s++) begin
      offset = 6.0 * ring_period + real'(s) * smp_period + real'(random_range(0, 999)) * smp_period / 1000.0;
      value = 32'h5A00_0000 + s;
      fork
        ring_access(1, ADDR_THRESHOLD, value, status, data);
        begin
          @(negedge clk_ring);
          pulse_ring_reset(offset, ring_period * (s % 2 == 0 ? 1.2 : 3.5));
        end
      join
      if (status != ST_NONE && status != ST_OK)
        fail($sformatf("write across ring reset answered %0d", status));
      wait (ring_ticks >= ring_ready_tick);
      ring_access(0, ADDR_THRESHOLD, 32'h0, status, data);
      if (status != ST_OK)
        fail($sformatf("access in the first ring cycle after ring reset: status %0d (reset at %0.1f ns)", status, offset));
      if (data != previous && data != value)
        fail($sformatf("THRESHOLD %08h after a ring reset at %0.1f ns into a write of %08h (before %08h)",
                       data, offset, value, previous));
      previous = data;
      reg_expect(ADDR_INT_FRAMES, 32'h3FF, 32'h155);
      reg_expect(ADDR_WAIT_FRAMES, 32'hFF, 32'hA5);
      reg_expect(ADDR_LOOP_CTRL, 32'h71, 32'h50);

      if (s % 3 == 0) begin
        fork
          ring_access(0, ADDR_ID, 32'h0, status, data);
          begin
            @(negedge clk_ring);
            pulse_ring_reset(offset, ring_period * 1.5);
          end
        join
        if (status == ST_OK && data != ID_VALUE)
          fail($sformatf("OK read of ID gave %08h across a ring reset", data));
        wait (ring_ticks >= ring_ready_tick);
        reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
      end
    end
    reg_expect(ADDR_MODE, 32'h3, MODE_STANDBY);
    reg_expect(ADDR_DELAY, 32'h3FF, RESET_DELAY);
    $display("handshake: ring reset sweep of %0d offsets", steps);
  endtask

  // ------------------------------------------------------------------------
  // Ring forwarding, errors, cut packets, timeout
  // ------------------------------------------------------------------------
  // ------------------------------------------------------------------------
  // Test-mode clocking: with test_mode = 1 and scan_en = 0 both domains run
  // from clk_scan through the root multiplexers. The clk_smp side then runs
  // at 25 MHz, too slow to answer by byte 15, so an access times out and
  // completes in the background; its effect is read back in func clocking.
  // ------------------------------------------------------------------------
  task automatic run_test_clocking();
    logic [7:0]  status;
    logic [31:0] data;
    test_mode = 1'b1;
    scan_follows_ring = 1;
    smp_clock_hold = 1;
    power_up();
    wait_ring(40);

    // forwarding through the ring node on clk_scan, checked byte by byte
    ring_submit(1, 20, 0, 1'b0, 16'h0000, 32'h0);
    ring_submit(1, 20, 0, 1'b1, 16'h1234, 32'h5566_7788);

    ring_access(1, ADDR_THRESHOLD, 32'h0BAD_CAFE, status, data);
    if (status != ST_TIMEOUT)
      fail($sformatf("write with clk_smp on clk_scan: status %0d, expected TIMEOUT", status));
    wait_ring(40);
    if (smp_cycles != 0) fail("clk_smp ran in the test_clocking run");

    // back to functional clocking; the write above was clocked by clk_scan
    test_mode = 1'b0;
    scan_follows_ring = 0;
    clk_scan = 1'b0;
    smp_clock_hold = 0;
    wait_ring(8);
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0BAD_CAFE);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);

    // Region clocks at the macros: all stopped in STANDBY with scan_en
    // low, all running through SCE with scan_en high. Both resets are held
    // around scan_en, which shifts the chains of the stitched netlist.
    region_clocks(0, 600, "STANDBY, scan_en low");
    rst_smp_n = 1'b0;
    rst_ring_n = 1'b0;
    tables_valid = 0;
    ring_reset_count = ring_reset_count + 1;
    ring_ready_tick = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_smp(4);
    scan_en = 1'b1;
    wait_smp(2);
    region_clocks(1, 64, "reset, scan_en high");
    scan_en = 1'b0;
    wait_smp(2);
    region_clocks(0, 64, "reset, scan_en low");
    rst_smp_n = 1'b1;
    release_ring_reset();
    wait (ring_ticks >= ring_ready_tick);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(ADDR_MODE, 32'h3, MODE_STANDBY);
    region_clocks(0, 300, "STANDBY after reset");
  endtask

  task automatic run_ring();
    int          tag;
    logic [7:0]  status;
    logic [31:0] data;
    logic [31:0] wait_value;
    bit          sent;
    int          tags [40];
    bit          addressed [40];
    bit          is_write [40];
    logic [31:0] reads_expected [40];
    int          packet_count;
    packet_count = 40 + unroll_stop;
    power_up();
    output_mode = OUTPUT_QUIET;

    // back-to-back mix of packets for other nodes and addressed ones
    wait_value = 0;
    for (int p = 0; p < packet_count; p++) begin
      addressed[p] = ($urandom % 3) == 0;
      is_write[p] = 0;
      if (addressed[p]) begin
        is_write[p] = $urandom % 2;
        if (is_write[p]) begin
          wait_value = 32'($urandom % 256);
          raw_packet(8'd0, 1, ADDR_WAIT_FRAMES, wait_value);
        end else begin
          raw_packet(8'd0, 0, (p % 2) ? ADDR_ID : ADDR_WAIT_FRAMES, 32'h0);
          reads_expected[p] = (p % 2) ? ID_VALUE : wait_value;
        end
      end else begin
        for (int b = 0; b < 20; b++) ring_raw_bytes[b] = 8'($urandom);
        ring_raw_bytes[0] = 8'(random_range(1, 255));
        if (p % 4 == 1) begin
          ring_raw_bytes[1] = 8'h01;
          ring_raw_bytes[2] = ADDR_THRESHOLD[15:8];
          ring_raw_bytes[3] = ADDR_THRESHOLD[7:0];
        end
      end
      ring_send(20, tags[p], sent);
      if (!sent) fail("packet not sent");
      if (p >= 4 && addressed[p - 4]) begin
        status = ring_capture[tags[p - 4]][15];
        data = {ring_capture[tags[p - 4]][16], ring_capture[tags[p - 4]][17],
                ring_capture[tags[p - 4]][18], ring_capture[tags[p - 4]][19]};
        if (status != ST_OK) fail($sformatf("addressed packet %0d in a stream: status %0d", p - 4, status));
        if (!is_write[p - 4] && data != reads_expected[p - 4])
          fail($sformatf("addressed read %0d in a stream gave %08h, expected %08h", p - 4, data, reads_expected[p - 4]));
      end
    end
    wait_ring(3);
    for (int p = packet_count - 4; p < packet_count; p++) begin
      if (addressed[p] && ring_capture[tags[p]][15] != ST_OK)
        fail($sformatf("addressed packet %0d in a stream: status %0d", p, ring_capture[tags[p]][15]));
    end
    reg_expect(ADDR_WAIT_FRAMES, 32'hFF, wait_value);
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, RESET_THRESHOLD);

    // bad addresses and read-only writes
    expect_status(0, 16'h000D, 32'h0, ST_BAD_ADDRESS, "unmapped");
    expect_status(0, 16'h0FFF, 32'h0, ST_BAD_ADDRESS, "unmapped");
    expect_status(0, 16'h1080, 32'h0, ST_BAD_ADDRESS, "unmapped");
    expect_status(1, 16'h2100, 32'h1, ST_BAD_ADDRESS, "unmapped");
    expect_status(0, 16'hFFFF, 32'h0, ST_BAD_ADDRESS, "unmapped");
    expect_status(1, ADDR_ID, 32'h0, ST_BAD_ADDRESS, "read-only");
    expect_status(1, ADDR_LOOP_MEAN, 32'h1234, ST_BAD_ADDRESS, "read-only");
    expect_status(1, ADDR_LOOP_WEIGHT, 32'h1234, ST_BAD_ADDRESS, "read-only");
    expect_status(1, ADDR_LOAD_COUNT, 32'h1234, ST_BAD_ADDRESS, "read-only");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(ADDR_LOAD_COUNT, 32'hFFFF, 32'h0);
    reg_expect(ADDR_WAIT_FRAMES, 32'hFF, wait_value);

    // DELAY_WINDOW fields
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, RESET_WINDOW);
    reg_write(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF);
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h03FF_03FF);
    reg_write(ADDR_DELAY_WINDOW, 32'h1234_5678);
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h0234_0278);
    reg_write(ADDR_DELAY_WINDOW, 32'hFC00_FC00);
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h0);
    reg_write(ADDR_DELAY_WINDOW, 32'h0190_0258);
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h0190_0258);
    expect_status(1, 16'h000D, 32'h0000_0123, ST_BAD_ADDRESS, "unmapped");
    reg_expect(ADDR_DELAY_WINDOW, 32'hFFFF_FFFF, 32'h0190_0258);

    // STATUS bit 6 is set by a fit only, and bits 31:7 read 0
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0);

    // cut packets: past byte 7 the write completes, before it nothing happens
    raw_packet(8'd0, 1, ADDR_WAIT_FRAMES, 32'h5A);
    ring_send(10, tag, sent);
    raw_packet(8'd0, 1, ADDR_WAIT_FRAMES, 32'h77);
    ring_send(5, tag, sent);
    raw_packet(8'd9, 1, ADDR_WAIT_FRAMES, 32'h66);
    ring_send(13, tag, sent);
    wait_ring(6);
    reg_expect(ADDR_WAIT_FRAMES, 32'hFF, 32'h5A);
    raw_packet(8'd0, 1, ADDR_WAIT_FRAMES, 32'h3C);
    ring_send(17, tag, sent);
    wait_ring(4);
    if (!ring_captured[tag][15] || !ring_captured[tag][16]) fail("response bytes of a cut packet not forwarded");
    reg_expect(ADDR_WAIT_FRAMES, 32'hFF, 32'h3C);

    // timeout: clk_smp held through a whole packet
    smp_clock_hold = 1;
    ring_access(1, ADDR_THRESHOLD, 32'h0BAD_0001, status, data);
    if (status != ST_TIMEOUT) fail($sformatf("write without clk_smp: status %0d, expected TIMEOUT", status));
    expect_status(0, ADDR_ID, 32'h0, ST_BUSY, "after TIMEOUT");
    smp_clock_hold = 0;
    wait_ring(6);
    reg_expect(ADDR_THRESHOLD, 32'hFFFF_FFFF, 32'h0BAD_0001);
    smp_clock_hold = 1;
    ring_access(0, ADDR_ID, 32'h0, status, data);
    if (status != ST_TIMEOUT) fail($sformatf("read without clk_smp: status %0d, expected TIMEOUT", status));
    smp_clock_hold = 0;
    wait_ring(6);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(ADDR_WAIT_FRAMES, 32'hFF, 32'h3C);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  longint watchdog_ns;

  initial begin
    configured = 0;
    unroll_stop = 0;
    finished = 0;
    smp_clock_hold = 0;
    smp_cycles = 0;
    ring_ticks = 0;
    source = SOURCE_IDLE;
    output_mode = OUTPUT_FREE;
    frame_position = -1;
    smp_reset_settled = 0;
    ring_next_tag = 0;
    ring_client_busy = 0;
    ring_reset_count = 0;
    ring_ready_tick = 0;
    tables_valid = 0;
    comb_slot = 0;
    comb_count = 0;
    stim_count = 0;
    stim_position = 0;
    expect_count = 0;
    expect_position = 0;
    first_sync_cycle = -1;
    for (int s = 0; s < RING_SLOTS; s++) ring_expect_on[s] = 0;
    clear_output_counts();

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

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", smp_period)) smp_period = 7.142;
    ring_period = (test_name == "test_clocking") ? 40.0 : 50.0;
    void'($urandom(seed * 7919 + test_name.len()));
    ring_phase = real'($urandom % 50000) / 1000.0;
    case (test_name)
      "delays":    watchdog_ns = 4_000_000;
      "resets":    watchdog_ns = 3_000_000;
      "tables":    watchdog_ns = 3_000_000;
      default:     watchdog_ns = 2_000_000;
    endcase
    configured = 1;

    case (test_name)
      "workload", "delays", "frames", "levels", "loop", "loop_fast", "loop_vectors",
      "tables", "resets", "handshake", "ring", "test_clocking": ;
      default: fail({"unknown test ", test_name});
    endcase
  end

  // one process per run keeps each compiled coroutine small
  initial begin wait (configured); if (test_name == "workload")     begin run_workload();                    pass(); end end
  initial begin wait (configured); if (test_name == "delays")       begin run_delays();                      pass(); end end
  initial begin wait (configured); if (test_name == "frames")       begin vector_run("holes", "resync");     pass(); end end
  initial begin wait (configured); if (test_name == "levels")       begin vector_run("saturation", "gains"); pass(); end end
  initial begin wait (configured); if (test_name == "loop_vectors") begin run_loop_vectors();                pass(); end end
  initial begin wait (configured); if (test_name == "loop")         begin run_loop();                        pass(); end end
  initial begin wait (configured); if (test_name == "loop_fast")    begin run_loop_fast();                   pass(); end end
  initial begin wait (configured); if (test_name == "tables")       begin run_tables();                      pass(); end end
  initial begin wait (configured); if (test_name == "resets")       begin run_resets();                      pass(); end end
  initial begin wait (configured); if (test_name == "handshake")    begin run_handshake();                   pass(); end end
  initial begin wait (configured); if (test_name == "ring")         begin run_ring();                        pass(); end end
  initial begin wait (configured); if (test_name == "test_clocking") begin run_test_clocking();              pass(); end end

  initial begin
    wait (configured);
    #(watchdog_ns * 1.0);
    fail("watchdog");
  end

endmodule
