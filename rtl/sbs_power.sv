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

  typedef enum logic [1:0] {
    INT_IDLE,
    INT_WAIT,
    INT_RUN,
    INT_FULL
  } int_state_t;

  typedef enum logic [1:0] {
    FIT_IDLE,
    FIT_READY,
    FIT_RUN,
    FIT_LOAD
  } fit_state_t;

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
  // One bank integrates while the estimator reads the other, so the
  // integration and the fit have a state machine each.
  int_state_t int_q;
  fit_state_t fit_q;
  logic [7:0] wait_q;
  logic       tracking_req_q;
  logic       estimator_req_q;
  logic       fit_stopped_q;
  logic [9:0] fit_delay_q;
  logic       loop_issued_q;
  logic       loop_active;
  logic       load_clear;
  logic       fit_begin;
  logic       fit_go;
  logic       fit_end;
  logic       fit_loads;
  logic       int_go;
  logic       want_tracking;
  logic       want_estimator;
  logic       loop_issue;
  logic       open_issue;
  logic       open_pending_q;
  logic [9:0] open_delay_q;
  logic       load_req_q;

  assign loop_active = state_q == STATE_RUN && loop_closed;

  // An integration starts only after every DELAY load has been applied,
  // because the one-bit epoch cannot tell a frame from two loads back.
  assign load_clear = !open_pending_q && !load_req_q && !load_busy;

  // A FIT that has begun always runs to its end, even once the loop stops,
  // and loads only if the loop ran throughout.
  assign fit_begin = fit_q == FIT_IDLE && int_q == INT_FULL;
  assign fit_go    = fit_q == FIT_READY && boundary_edge && estimator_req_q;
  assign fit_end   = fit_q == FIT_RUN && fit_done;
  assign fit_loads = fit_end && fit_load && !fit_stopped_q && loop_active;

  // A new integration takes the bank that the estimator does not read, so
  // it never starts between the begin of a FIT and its estimator's start.
  assign int_go = boundary_edge && tracking_req_q && loop_active && load_clear && wait_q == 8'd0 && !fit_end &&
                  (fit_q == FIT_IDLE || fit_q == FIT_RUN || fit_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_q           <= INT_IDLE;
      fit_q           <= FIT_IDLE;
      wait_q          <= 8'd0;
      integrate_start <= 1'b0;
      fit_start       <= 1'b0;
      fit_stopped_q   <= 1'b0;
      loop_issued_q   <= 1'b0;
    end else begin
      integrate_start <= 1'b0;
      fit_start       <= 1'b0;

      // Integration
      case (int_q)
        INT_IDLE: begin
          if (loop_active && fit_q != FIT_LOAD) begin
            int_q  <= INT_WAIT;
            wait_q <= 8'd0;
          end
        end
        INT_WAIT: begin
          if (!loop_active) begin
            int_q <= INT_IDLE;
          end else if (boundary_edge && wait_q != 8'd0) begin
            wait_q <= wait_q - 8'd1;
          end else if (int_go) begin
            int_q           <= INT_RUN;
            integrate_start <= 1'b1;
          end
        end
        INT_RUN: begin
          if (!loop_active) begin
            int_q <= INT_IDLE;
          end else if (integrate_done) begin
            int_q <= INT_FULL;
          end
        end
        default: begin
          if (!loop_active) begin
            int_q <= INT_IDLE;
          end else if (fit_go && int_go) begin
            int_q           <= INT_RUN;
            integrate_start <= 1'b1;
          end else if (fit_go) begin
            int_q <= INT_WAIT;
          end
        end
      endcase

      // Fit and load. A load drops the integration that runs or waits,
      // since its frames left the FIR before the load.
      case (fit_q)
        FIT_IDLE: begin
          if (fit_begin) begin
            fit_q         <= FIT_READY;
            fit_stopped_q <= !loop_active;
          end
        end
        FIT_READY: begin
          if (!loop_active) begin
            fit_stopped_q <= 1'b1;
          end
          if (fit_go) begin
            fit_q     <= FIT_RUN;
            fit_start <= 1'b1;
          end
        end
        FIT_RUN: begin
          if (!loop_active) begin
            fit_stopped_q <= 1'b1;
          end
          if (fit_loads) begin
            fit_q         <= FIT_LOAD;
            int_q         <= INT_IDLE;
            loop_issued_q <= 1'b0;
          end else if (fit_end) begin
            fit_q <= FIT_IDLE;
          end
        end
        default: begin
          if (loop_issue) begin
            loop_issued_q <= 1'b1;
          end
          if (!loop_issued_q && !loop_active) begin
            fit_q <= FIT_IDLE;
          end else if (loop_issued_q && load_done) begin
            fit_q <= FIT_IDLE;
            if (loop_active) begin
              int_q  <= INT_WAIT;
              wait_q <= wait_frames;
            end
          end
        end
      endcase
    end
  end

  // New delay from the estimator
  always_ff @(posedge clk) begin
    if (fit_loads) begin
      fit_delay_q <= fit_delay;
    end
  end

  assign loop_state_load = fit_q == FIT_LOAD;
  assign integrate       = int_q == INT_RUN;

  // A load outranks a fit, and a fit an integration
  always_comb begin
    if (fit_q == FIT_LOAD) begin
      loop_phase = 2'd3;
    end else if (fit_q != FIT_IDLE || int_q == INT_FULL) begin
      loop_phase = 2'd2;
    end else if (int_q == INT_RUN) begin
      loop_phase = 2'd1;
    end else begin
      loop_phase = 2'd0;
    end
  end

  // Tracking and estimator enables
  assign want_tracking  = int_q == INT_RUN || int_q == INT_FULL || (int_q == INT_WAIT && wait_q == 8'd0 && loop_active) ||
                          fit_q == FIT_READY || fit_q == FIT_RUN;
  assign want_estimator = fit_begin || fit_q == FIT_READY || fit_q == FIT_RUN;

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
