// ============================================================================
// sbs_regs.sv  Register bank and table access on clk_smp
// ============================================================================

module sbs_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Ring handshake
  input  logic        req_sync,
  input  logic        req_write,
  input  logic [15:0] req_address,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ready,
  output logic [2:0]  rsp_status,
  output logic [31:0] rsp_rdata,

  // Control registers
  output logic [1:0]  mode,
  output logic        loop_closed,
  output logic [2:0]  loop_shift,
  output logic [9:0]  int_frames,
  output logic [7:0]  wait_frames,
  output logic [31:0] threshold,
  output logic [9:0]  window_lower,
  output logic [9:0]  window_upper,
  output logic        delay_write,
  output logic [9:0]  delay_value,

  // Status sources
  input  logic [1:0]  power_state,
  input  logic [1:0]  loop_phase,
  input  logic        low_weight,
  input  logic        saturated,
  input  logic        window_hit,
  output logic        sat_clear,
  input  logic        tracking_on,
  input  logic [9:0]  delay_now,
  input  logic [15:0] loop_mean,
  input  logic [31:0] loop_weight,
  input  logic        bad_frame,
  input  logic        load_done,

  // Coefficient table port
  input  logic        coef_allowed,
  output logic        coef_req,
  output logic        coef_write,
  output logic [6:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [31:0] coef_rdata,

  // Gain table port
  input  logic        gain_allowed,
  output logic        gain_req,
  output logic        gain_write,
  output logic [7:0]  gain_addr,
  output logic [31:0] gain_wdata,
  input  logic        gain_ack,
  input  logic [31:0] gain_rdata
);

  // --------------------------------------------------------------------------
  // Codes and addresses
  // --------------------------------------------------------------------------
  localparam logic [2:0]  STATUS_OK          = 3'd1;
  localparam logic [2:0]  STATUS_BUSY        = 3'd2;
  localparam logic [2:0]  STATUS_BAD_ADDRESS = 3'd4;

  localparam logic [31:0] ID_VALUE = 32'h5342_5331;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_MODE        = 16'h0001;
  localparam logic [15:0] ADDR_STATUS      = 16'h0002;
  localparam logic [15:0] ADDR_LOOP_CTRL   = 16'h0003;
  localparam logic [15:0] ADDR_DELAY       = 16'h0004;
  localparam logic [15:0] ADDR_INT_FRAMES  = 16'h0005;
  localparam logic [15:0] ADDR_WAIT_FRAMES = 16'h0006;
  localparam logic [15:0] ADDR_THRESHOLD   = 16'h0007;
  localparam logic [15:0] ADDR_BAD_FRAMES  = 16'h0008;
  localparam logic [15:0] ADDR_LOOP_MEAN   = 16'h0009;
  localparam logic [15:0] ADDR_LOOP_WEIGHT = 16'h000A;
  localparam logic [15:0] ADDR_LOAD_COUNT  = 16'h000B;
  localparam logic [15:0] ADDR_WINDOW      = 16'h000C;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_TABLE,
    ACCESS_DONE
  } access_state_t;

  // --------------------------------------------------------------------------
  // Ready level
  // --------------------------------------------------------------------------
  // Set only after the synchronised request has been seen low, so a request
  // that was high across a reset is never executed. The request synchroniser
  // resets to 1 for the same reason. Ready also stays low for READY_HOLD
  // cycles after every reset, longer than two clk_ring periods, so the ring
  // node always sees it fall and never reports OK or NOT_READY at odds with
  // what was executed.
  localparam int READY_HOLD = 32;

  logic       ready_q;
  logic [5:0] ready_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count_q <= 6'd0;
    end else if (ready_count_q != 6'(READY_HOLD)) begin
      ready_count_q <= ready_count_q + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (!req_sync && ready_count_q == 6'(READY_HOLD)) begin
      ready_q <= 1'b1;
    end
  end

  assign ready = ready_q;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  access_state_t state_q;
  logic          ack_q;
  logic          start;
  logic          table_ack;

  assign start = state_q == ACCESS_IDLE && ready_q && req_sync;

  // Captured command, held for the whole access
  logic        command_write_q;
  logic [15:0] command_address_q;
  logic [31:0] command_wdata_q;

  always_ff @(posedge clk) begin
    if (start) begin
      command_write_q   <= req_write;
      command_address_q <= req_address;
      command_wdata_q   <= req_wdata;
    end
  end

  // Address decode
  logic is_coef;
  logic is_gain;
  logic is_table;
  logic is_register;
  logic is_writable;

  assign is_coef     = command_address_q[15:7] == 9'b0001_0000_0;
  assign is_gain     = command_address_q[15:8] == 8'h20;
  assign is_table    = is_coef || is_gain;
  assign is_register = command_address_q <= ADDR_WINDOW;

  always_comb begin
    case (command_address_q)
      ADDR_MODE,
      ADDR_STATUS,
      ADDR_LOOP_CTRL,
      ADDR_DELAY,
      ADDR_INT_FRAMES,
      ADDR_WAIT_FRAMES,
      ADDR_THRESHOLD,
      ADDR_BAD_FRAMES,
      ADDR_WINDOW:     is_writable = 1'b1;
      default:         is_writable = 1'b0;
    endcase
  end

  logic register_write;
  logic table_allowed;

  assign register_write = state_q == ACCESS_DECODE && command_write_q && is_writable;
  assign table_allowed  = is_coef ? coef_allowed : gain_allowed;
  assign table_ack      = is_coef ? coef_ack : gain_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ACCESS_IDLE;
      ack_q   <= 1'b0;
    end else begin
      case (state_q)
        ACCESS_IDLE: begin
          if (start) begin
            state_q <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (is_table && table_allowed) begin
            state_q <= ACCESS_TABLE;
          end else begin
            state_q <= ACCESS_DONE;
            ack_q   <= 1'b1;
          end
        end
        ACCESS_TABLE: begin
          if (table_ack) begin
            state_q <= ACCESS_DONE;
            ack_q   <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state_q <= ACCESS_IDLE;
            ack_q   <= 1'b0;
          end
        end
      endcase
    end
  end

  assign ack = ack_q;

  // --------------------------------------------------------------------------
  // Table requests
  // --------------------------------------------------------------------------
  // Each access is one request pulse, which the table unit holds until its
  // own SRAM slot comes up.
  logic table_issue;

  assign table_issue = state_q == ACCESS_DECODE && is_table && table_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
      gain_req <= 1'b0;
    end else begin
      coef_req <= table_issue && is_coef;
      gain_req <= table_issue && is_gain;
    end
  end

  assign coef_write = command_write_q;
  assign coef_addr  = command_address_q[6:0];
  assign coef_wdata = command_wdata_q;
  assign gain_write = command_write_q;
  assign gain_addr  = command_address_q[7:0];
  assign gain_wdata = command_wdata_q;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  logic [31:0] threshold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= 2'd0;
      loop_closed <= 1'b0;
      loop_shift  <= 3'd0;
      int_frames  <= 10'd1;
      wait_frames <= 8'd0;
      threshold_q <= 32'h0000_1000;
    end else if (register_write) begin
      case (command_address_q)
        ADDR_MODE: begin
          mode <= command_wdata_q[1:0];
        end
        ADDR_LOOP_CTRL: begin
          loop_closed <= command_wdata_q[0];
          loop_shift  <= command_wdata_q[6:4];
        end
        ADDR_INT_FRAMES: begin
          int_frames <= command_wdata_q[9:0];
        end
        ADDR_WAIT_FRAMES: begin
          wait_frames <= command_wdata_q[7:0];
        end
        ADDR_THRESHOLD: begin
          threshold_q <= command_wdata_q;
        end
        default: begin
        end
      endcase
    end
  end

  assign threshold = threshold_q;

  // Delay window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_lower <= 10'd0;
      window_upper <= 10'd1023;
    end else if (register_write && command_address_q == ADDR_WINDOW) begin
      window_lower <= command_wdata_q[9:0];
      window_upper <= command_wdata_q[25:16];
    end
  end

  // A limited fit in the cycle of a clearing write leaves the flag set
  logic window_limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_limit_q <= 1'b0;
    end else if (window_hit) begin
      window_limit_q <= 1'b1;
    end else if (register_write && command_address_q == ADDR_STATUS && command_wdata_q[6]) begin
      window_limit_q <= 1'b0;
    end
  end

  // Delay write pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_write <= 1'b0;
    end else begin
      delay_write <= register_write && command_address_q == ADDR_DELAY;
    end
  end

  // The saturation flag lives in the tracking region, so its clear is held
  // until an edge at which the tracking clock runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_clear <= 1'b0;
    end else if (register_write && command_address_q == ADDR_STATUS && command_wdata_q[3]) begin
      sat_clear <= 1'b1;
    end else if (tracking_on) begin
      sat_clear <= 1'b0;
    end
  end

  assign delay_value = command_wdata_q[9:0];

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [15:0] bad_frames_q;
  logic [15:0] load_count_q;
  logic        bad_frames_clear;

  assign bad_frames_clear = register_write && command_address_q == ADDR_BAD_FRAMES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_frames_q <= 16'd0;
      load_count_q <= 16'd0;
    end else begin
      if (bad_frames_clear) begin
        bad_frames_q <= 16'd0;
      end else if (bad_frame && bad_frames_q != 16'hFFFF) begin
        bad_frames_q <= bad_frames_q + 16'd1;
      end
      if (load_done) begin
        load_count_q <= load_count_q + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data and result
  // --------------------------------------------------------------------------
  logic [31:0] register_rdata;

  always_comb begin
    case (command_address_q)
      ADDR_ID:          register_rdata = ID_VALUE;
      ADDR_MODE:        register_rdata = {30'd0, mode};
      ADDR_STATUS:      register_rdata = {25'd0, window_limit_q, loop_phase, saturated, low_weight, power_state};
      ADDR_LOOP_CTRL:   register_rdata = {25'd0, loop_shift, 3'd0, loop_closed};
      ADDR_DELAY:       register_rdata = {22'd0, delay_now};
      ADDR_INT_FRAMES:  register_rdata = {22'd0, int_frames};
      ADDR_WAIT_FRAMES: register_rdata = {24'd0, wait_frames};
      ADDR_THRESHOLD:   register_rdata = threshold_q;
      ADDR_BAD_FRAMES:  register_rdata = {16'd0, bad_frames_q};
      ADDR_LOOP_MEAN:   register_rdata = {16'd0, loop_mean};
      ADDR_LOOP_WEIGHT: register_rdata = loop_weight;
      ADDR_LOAD_COUNT:  register_rdata = {16'd0, load_count_q};
      ADDR_WINDOW:      register_rdata = {6'd0, window_upper, 6'd0, window_lower};
      default:          register_rdata = 32'd0;
    endcase
  end

  // Result registers have no reset and load only before the acknowledge
  // rises, so a clk_smp reset never changes a result the ring is taking.
  always_ff @(posedge clk) begin
    if (state_q == ACCESS_DECODE && !(is_table && table_allowed)) begin
      if (is_table) begin
        rsp_status <= STATUS_BUSY;
        rsp_rdata  <= 32'd0;
      end else if (!is_register || (command_write_q && !is_writable)) begin
        rsp_status <= STATUS_BAD_ADDRESS;
        rsp_rdata  <= 32'd0;
      end else begin
        rsp_status <= STATUS_OK;
        rsp_rdata  <= command_write_q ? 32'd0 : register_rdata;
      end
    end else if (state_q == ACCESS_TABLE && table_ack) begin
      rsp_status <= STATUS_OK;
      rsp_rdata  <= command_write_q ? 32'd0 : (is_coef ? coef_rdata : gain_rdata);
    end
  end

endmodule
