// ============================================================================
// sbs_power.sv  Power modes, regional enables and loop schedule
// ============================================================================

module sbs_power #(
  parameter int DRAIN_CYCLES = 800
) (
  input  logic       clk,
  input  logic       rst_n,

  // Registers
  input  logic [1:0] mode,
  input  logic       loop_closed,
  input  logic [7:0] wait_frames,
  input  logic       delay_write,
  input  logic [9:0] delay_value,

  // Sample port after its registers
  input  logic       port_valid,
  input  logic       port_sync,
  output logic       accept,

  // Cross-spectrum unit
  output logic       integrate,
  output logic       integrate_start,
  input  logic       integrate_done,

  // Estimator
  output logic       fit_start,
  input  logic       fit_done,
  input  logic       fit_load,
  input  logic [9:0] fit_delay,

  // Delay load into the FIR
  output logic       load_req,
  output logic [9:0] load_delay,
  input  logic       load_busy,
  input  logic       load_done,

  // Regional enable requests
  output logic       en_front_next,
  output logic       en_spectral_next,
  output logic       en_tracking_next,
  output logic       en_estimator_next,

  // Status and table access
  output logic [1:0] state,
  output logic [1:0] loop_phase,
  output logic       coef_allowed,
  output logic       gain_allowed
);

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------
  localparam logic [1:0] MODE_RUN     = 2'd1;

  localparam logic [1:0] STATE_STANDBY  = 2'd0;
  localparam logic [1:0] STATE_RUN      = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;
  localparam logic [1:0] STATE_HOLD     = 2'd3;

  localparam logic [9:0] DRAIN_LAST = 10'(DRAIN_CYCLES - 1);

  typedef enum logic [2:0] {
    LOOP_IDLE,
    LOOP_WAIT,
    LOOP_INTEGRATE,
    LOOP_FIT,
    LOOP_LOAD
  } loop_state_t;

  // --------------------------------------------------------------------------
  // Always-on frame tracker
  // --------------------------------------------------------------------------
  logic [7:0] slot_q;
  logic [7:0] slot_now;
  logic       enable_edge;
  logic       boundary_edge;

  assign slot_now = (port_valid && port_sync) ? 8'd0 : slot_q + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 8'hFF;
    end else begin
      slot_q <= slot_now;
    end
  end

  // Enable requests change two edges before slot 0 enters the port
  // registers, so the enable registers in the top change one cycle ahead.
  assign enable_edge   = slot_now == 8'd253;
  assign boundary_edge = slot_now == 8'd255;

  // --------------------------------------------------------------------------
  // Power state
  // --------------------------------------------------------------------------
  logic [1:0] state_q;
  logic [9:0] drain_q;
  logic       accept_q;
  logic       datapath_req_q;
  logic       datapath_open_q;
  logic       clocks_on;
  logic       mode_run;
  logic       mode_hold;
  logic       load_quiet;
  logic       loop_state_load;

  assign mode_run  = mode == MODE_RUN;
  assign mode_hold = mode[1];
  assign clocks_on = datapath_req_q && datapath_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= STATE_STANDBY;
      drain_q        <= 10'd0;
      accept_q       <= 1'b0;
      datapath_req_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_STANDBY: begin
          if (mode_run) begin
            state_q        <= STATE_RUN;
            datapath_req_q <= 1'b1;
          end else if (mode_hold) begin
            state_q        <= STATE_HOLD;
            datapath_req_q <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (boundary_edge) begin
            accept_q <= mode_run;
            if (!mode_run) begin
              state_q <= STATE_DRAINING;
              drain_q <= DRAIN_LAST;
            end
          end
        end
        STATE_DRAINING: begin
          if (drain_q != 10'd0) begin
            drain_q <= drain_q - 10'd1;
          end else if (mode_run) begin
            state_q <= STATE_RUN;
          end else if (mode_hold) begin
            state_q <= STATE_HOLD;
          end else if (enable_edge && load_quiet) begin
            state_q        <= STATE_STANDBY;
            datapath_req_q <= 1'b0;
          end
        end
        default: begin
          if (mode_run) begin
            state_q <= STATE_RUN;
          end else if (!mode_hold && enable_edge && load_quiet) begin
            state_q        <= STATE_STANDBY;
            datapath_req_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Mirror of the front enable register in the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_open_q <= 1'b0;
    end else begin
      datapath_open_q <= datapath_req_q;
    end
  end

  assign state            = state_q;
  assign accept           = accept_q;
  assign en_front_next    = datapath_req_q;
  assign en_spectral_next = datapath_req_q;

  // Table access
  // A gain access is refused as soon as STANDBY is written, because the
  // spectral clock stops at the next frame boundary.
  assign coef_allowed = clocks_on && (state_q == STATE_RUN || (state_q == STATE_HOLD && mode_hold));
  assign gain_allowed = clocks_on && state_q == STATE_HOLD && mode_hold;

  // --------------------------------------------------------------------------
  // Tracking loop schedule
  // --------------------------------------------------------------------------
  loop_state_t loop_q;
  logic [7:0]  wait_q;
  logic        tracking_req_q;
  logic        estimator_req_q;
  logic        fit_running_q;
  logic        fit_stopped_q;
  logic        fit_has_load_q;
  logic [9:0]  fit_delay_q;
  logic        loop_issued_q;
  logic        loop_active;
  logic        want_tracking;
  logic        want_estimator;
  logic        loop_issue;
  logic        open_issue;
  logic        load_clear;
  logic        open_pending_q;
  logic [9:0]  open_delay_q;
  logic        load_req_q;

  assign loop_active = state_q == STATE_RUN && loop_closed;

  // An integration starts only after every DELAY load has been applied,
  // because the one-bit epoch cannot tell a frame from two loads back.
  assign load_clear = !open_pending_q && !load_req_q && !load_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_q          <= LOOP_IDLE;
      wait_q          <= 8'd0;
      integrate_start <= 1'b0;
      fit_start       <= 1'b0;
      fit_running_q   <= 1'b0;
      fit_stopped_q   <= 1'b0;
      fit_has_load_q  <= 1'b0;
      loop_issued_q   <= 1'b0;
    end else begin
      integrate_start <= 1'b0;
      fit_start       <= 1'b0;

      case (loop_q)
        LOOP_IDLE: begin
          if (loop_active) begin
            loop_q <= LOOP_WAIT;
            wait_q <= 8'd0;
          end
        end
        LOOP_WAIT: begin
          if (!loop_active) begin
            loop_q <= LOOP_IDLE;
          end else if (boundary_edge && wait_q != 8'd0) begin
            wait_q <= wait_q - 8'd1;
          end else if (boundary_edge && tracking_req_q && load_clear) begin
            loop_q          <= LOOP_INTEGRATE;
            integrate_start <= 1'b1;
          end
        end
        LOOP_INTEGRATE: begin
          if (!loop_active) begin
            loop_q <= LOOP_IDLE;
          end else if (integrate_done) begin
            loop_q         <= LOOP_FIT;
            fit_running_q  <= 1'b0;
            fit_stopped_q  <= 1'b0;
            fit_has_load_q <= 1'b0;
          end
        end
        // A FIT that has begun always runs to its end, even once the loop
        // stops, and loads only if the loop ran throughout
        LOOP_FIT: begin
          if (fit_load) begin
            fit_has_load_q <= 1'b1;
          end
          if (!loop_active) begin
            fit_stopped_q <= 1'b1;
          end
          if (!fit_running_q) begin
            if (boundary_edge && estimator_req_q) begin
              fit_running_q <= 1'b1;
              fit_start     <= 1'b1;
            end
          end else if (fit_done) begin
            fit_running_q <= 1'b0;
            if (fit_stopped_q || !loop_active) begin
              loop_q <= LOOP_IDLE;
            end else if (fit_has_load_q || fit_load) begin
              loop_q        <= LOOP_LOAD;
              loop_issued_q <= 1'b0;
            end else begin
              loop_q <= LOOP_WAIT;
              wait_q <= wait_frames;
            end
          end
        end
        default: begin
          if (loop_issue) begin
            loop_issued_q <= 1'b1;
          end
          if (!loop_issued_q && !loop_active) begin
            loop_q <= LOOP_IDLE;
          end else if (loop_issued_q && load_done) begin
            loop_q <= loop_active ? LOOP_WAIT : LOOP_IDLE;
            wait_q <= wait_frames;
          end
        end
      endcase
    end
  end

  // New delay from the estimator
  always_ff @(posedge clk) begin
    if (loop_q == LOOP_FIT && fit_load) begin
      fit_delay_q <= fit_delay;
    end
  end

  assign loop_state_load = loop_q == LOOP_LOAD;
  assign integrate       = loop_q == LOOP_INTEGRATE;

  always_comb begin
    case (loop_q)
      LOOP_INTEGRATE: loop_phase = 2'd1;
      LOOP_FIT:       loop_phase = 2'd2;
      LOOP_LOAD:      loop_phase = 2'd3;
      default:        loop_phase = 2'd0;
    endcase
  end

  // Tracking and estimator enables
  assign want_tracking  = loop_q == LOOP_INTEGRATE || loop_q == LOOP_FIT || (loop_q == LOOP_WAIT && wait_q == 8'd0 && loop_active);
  assign want_estimator = loop_q == LOOP_FIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_req_q  <= 1'b0;
      estimator_req_q <= 1'b0;
    end else if (enable_edge) begin
      tracking_req_q  <= want_tracking;
      estimator_req_q <= want_estimator;
    end
  end

  assign en_tracking_next  = tracking_req_q;
  assign en_estimator_next = estimator_req_q;

  // --------------------------------------------------------------------------
  // Delay loads
  // --------------------------------------------------------------------------
  logic       load_free;

  // A load goes out only while the front clock runs and will still run at
  // the next edge, because the FIR samples the request one edge later.
  assign load_free  = clocks_on && !load_busy && !load_req_q;
  assign loop_issue = load_free && loop_state_load && !loop_issued_q && loop_active;
  assign open_issue = load_free && !loop_issue && open_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pending_q <= 1'b0;
      load_req_q     <= 1'b0;
    end else begin
      if (delay_write && !loop_closed) begin
        open_pending_q <= 1'b1;
      end else if (open_issue) begin
        open_pending_q <= 1'b0;
      end
      load_req_q <= loop_issue || open_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_write && !loop_closed) begin
      open_delay_q <= delay_value;
    end
    if (loop_issue) begin
      load_delay <= fit_delay_q;
    end else if (open_issue) begin
      load_delay <= open_delay_q;
    end
  end

  assign load_req   = load_req_q;
  assign load_quiet = !open_pending_q && !load_req_q && !load_busy && !loop_state_load;

endmodule
