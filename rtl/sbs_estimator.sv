// ============================================================================
// sbs_estimator.sv  Cross-spectrum phase-slope fit and delay update
// ============================================================================

module sbs_estimator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic        busy,
  output logic        rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data,

  input  logic [9:0]  delay_now,
  input  logic [31:0] threshold,
  input  logic [2:0]  loop_shift,
  input  logic [9:0]  window_lower,
  input  logic [9:0]  window_upper,

  output logic        done,
  output logic        load,
  output logic [9:0]  new_delay,
  output logic        low_weight,
  output logic [15:0] mean,
  output logic [31:0] weight,
  output logic        window_hit
);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    S_IDLE,
    S_WAIT_FIRST,
    S_WAIT_SECOND,
    S_LOAD,
    S_SHIFT,
    S_ROTATE,
    S_HANDOFF,
    S_DRAIN,
    S_CHECK,
    S_MAGNITUDE,
    S_DIVIDE,
    S_SIGN,
    S_CORRECT,
    S_FINISH
  } state_t;

  state_t      state;
  logic [6:0]  bin;
  logic [3:0]  iteration;
  logic [3:0]  step;
  logic        divide_select;
  logic        mac_busy;
  logic        mac_start;
  logic        weight_low;

  // Bin 0 only enters the fit through pairs that start at bin 1, so the
  // sequence reads bins 1 to 127.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      bin           <= 7'd0;
      iteration     <= 4'd0;
      step          <= 4'd0;
      divide_select <= 1'b0;
      rd_en         <= 1'b0;
      rd_addr       <= 7'd0;
      mac_start     <= 1'b0;
    end else if (start) begin
      state         <= S_WAIT_FIRST;
      bin           <= 7'd1;
      iteration     <= 4'd0;
      step          <= 4'd0;
      divide_select <= 1'b0;
      rd_en         <= 1'b1;
      rd_addr       <= 7'd1;
      mac_start     <= 1'b0;
    end else begin
      rd_en         <= 1'b0;
      mac_start     <= 1'b0;
      case (state)
        S_WAIT_FIRST: begin
          state <= S_WAIT_SECOND;
        end
        S_WAIT_SECOND: begin
          state <= S_LOAD;
        end
        S_LOAD: begin
          iteration <= 4'd0;
          state     <= S_SHIFT;
        end
        S_SHIFT: begin
          state <= S_ROTATE;
        end
        S_ROTATE: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd15) begin
            state <= S_HANDOFF;
            if (bin != 7'd127) begin
              rd_en   <= 1'b1;
              rd_addr <= bin + 7'd1;
            end
          end else begin
            state <= S_SHIFT;
          end
        end
        S_HANDOFF: begin
          mac_start <= (bin >= 7'd2);
          bin       <= bin + 7'd1;
          if (bin == 7'd127) begin
            state <= S_DRAIN;
          end else begin
            state <= S_WAIT_SECOND;
          end
        end
        S_DRAIN: begin
          if (!mac_busy && !mac_start) begin
            state <= S_CHECK;
          end
        end
        S_CHECK: begin
          if (weight_low) begin
            state <= S_IDLE;
          end else begin
            state <= S_MAGNITUDE;
          end
        end
        S_MAGNITUDE: begin
          step          <= 4'd0;
          divide_select <= 1'b0;
          state         <= S_DIVIDE;
        end
        S_DIVIDE: begin
          divide_select <= ~divide_select;
          if (divide_select) begin
            step <= step + 4'd1;
            if (step == 4'd15) begin
              state <= S_SIGN;
            end
          end
        end
        S_SIGN: begin
          state <= S_CORRECT;
        end
        S_CORRECT: begin
          state <= S_FINISH;
        end
        S_FINISH: begin
          state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != S_IDLE);

  // --------------------------------------------------------------------------
  // CORDIC vectoring, one iteration in two cycles
  // --------------------------------------------------------------------------

  logic [15:0] angle;

  always_comb begin
    case (iteration)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      4'd14:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  logic signed [31:0] load_re;
  logic signed [31:0] load_im;

  assign load_re = rd_data[63:32];
  assign load_im = rd_data[31:0];

  logic signed [35:0] x;
  logic signed [35:0] y;
  logic [15:0]        z;
  logic signed [35:0] x_shift;
  logic signed [35:0] y_shift;

  // The angle is kept modulo one turn in 16 bits
  always_ff @(posedge clk) begin
    case (state)
      S_LOAD: begin
        if (load_re[31]) begin
          x <= -(36'(load_re));
          y <= -(36'(load_im));
          z <= 16'h8000;
        end else begin
          x <= 36'(load_re);
          y <= 36'(load_im);
          z <= 16'h0000;
        end
      end
      S_SHIFT: begin
        x_shift <= x >>> iteration;
        y_shift <= y >>> iteration;
      end
      S_ROTATE: begin
        if (!y[35]) begin
          x <= x + y_shift;
          y <= y - x_shift;
          z <= z + angle;
        end else begin
          x <= x - y_shift;
          y <= y + x_shift;
          z <= z - angle;
        end
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Adjacent-bin pair
  // --------------------------------------------------------------------------

  // The magnitude compare is registered here so that the weight select
  // does not follow a 36-bit carry chain.
  logic [35:0] mag_current;
  logic [35:0] mag_previous;
  logic [15:0] phase_current;
  logic [15:0] phase_previous;
  logic        previous_smaller;

  always_ff @(posedge clk) begin
    if (state == S_HANDOFF) begin
      mag_current      <= x;
      mag_previous     <= mag_current;
      phase_current    <= z;
      phase_previous   <= phase_current;
      previous_smaller <= (mag_current < x);
    end
  end

  logic [35:0] mag_min;
  logic [15:0] phase_step;

  assign mag_min    = previous_smaller ? mag_previous : mag_current;
  assign phase_step = phase_current - phase_previous;

  // --------------------------------------------------------------------------
  // Weighted sums
  // --------------------------------------------------------------------------

  // The doubled phase difference is 2 * m with m = phase_step[14:0] signed,
  // so w * m is formed by a sequential shift-add (15 cycles) and doubled when
  // added. SW (34 bits) and SE (50 bits) hold the largest sums that 126 pairs
  // can produce, so they never wrap. SE is added in two halves over two cycles.
  typedef enum logic [1:0] {
    M_IDLE,
    M_MULTIPLY,
    M_LOW,
    M_HIGH
  } mac_state_t;

  mac_state_t         mac_state;
  logic [3:0]         mac_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_state <= M_IDLE;
      mac_count <= 4'd0;
    end else if (start) begin
      mac_state <= M_IDLE;
      mac_count <= 4'd0;
    end else begin
      case (mac_state)
        M_IDLE: begin
          mac_count <= 4'd0;
          if (mac_start) begin
            mac_state <= M_MULTIPLY;
          end
        end
        M_MULTIPLY: begin
          mac_count <= mac_count + 4'd1;
          if (mac_count == 4'd14) begin
            mac_state <= M_LOW;
          end
        end
        M_LOW: begin
          mac_state <= M_HIGH;
        end
        default: begin
          mac_state <= M_IDLE;
        end
      endcase
    end
  end

  assign mac_busy = (mac_state != M_IDLE);

  logic [26:0]        pair_weight;
  logic [14:0]        multiplier;
  logic signed [28:0] accumulator;
  logic [14:0]        product_low;
  logic signed [28:0] partial_term;
  logic signed [28:0] partial_sum;
  logic signed [43:0] product;
  logic [49:0]        se_term;
  logic [24:0]        se_low;
  logic [24:0]        se_high;
  logic               se_carry;
  logic [33:0]        sw;
  logic [25:0]        se_low_sum;

  always_comb begin
    if (!multiplier[0]) begin
      partial_term = 29'sd0;
    end else if (mac_count == 4'd14) begin
      partial_term = -$signed({2'b00, pair_weight});
    end else begin
      partial_term = $signed({2'b00, pair_weight});
    end
  end

  assign partial_sum = accumulator + partial_term;
  assign product     = {accumulator, product_low};
  assign se_term     = 50'($signed({product, 1'b0}));
  assign se_low_sum  = {1'b0, se_low} + {1'b0, se_term[24:0]};

  always_ff @(posedge clk) begin
    if (start) begin
      se_low   <= 25'd0;
      se_high  <= 25'd0;
      se_carry <= 1'b0;
      sw       <= 34'd0;
    end else begin
      case (mac_state)
        M_IDLE: begin
          if (mac_start) begin
            pair_weight <= mag_min[34:8];
            multiplier  <= phase_step[14:0];
            accumulator <= 29'sd0;
          end
        end
        M_MULTIPLY: begin
          accumulator <= partial_sum >>> 1;
          product_low <= {partial_sum[0], product_low[14:1]};
          multiplier  <= multiplier >> 1;
        end
        M_LOW: begin
          se_low   <= se_low_sum[24:0];
          se_carry <= se_low_sum[25];
          sw       <= sw + 34'(pair_weight);
        end
        M_HIGH: begin
          se_high <= se_high + se_term[49:25] + 25'(se_carry);
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Threshold and division
  // --------------------------------------------------------------------------

  // A zero weight sum is treated as low weight whatever the threshold, to
  // avoid a division by zero when THRESHOLD is 0. Each quotient bit takes
  // two cycles. The borrow of the trial subtraction is registered first, so
  // the remainder select does not follow the 36-bit carry chain.
  logic        se_negative;
  logic [25:0] magnitude_low;
  logic [24:0] magnitude_high;
  logic [34:0] remainder;
  logic [15:0] dividend_low;
  logic [15:0] quotient;
  logic [34:0] trial;
  logic [35:0] trial_difference;
  logic        trial_borrow;

  assign weight_low       = (sw < {2'b00, threshold}) | (sw == 34'd0);
  assign se_negative      = se_high[24];
  assign magnitude_high   = se_negative ? (~se_high + 25'(magnitude_low[25])) : se_high;
  assign trial            = {remainder[33:0], dividend_low[15]};
  assign trial_difference = {1'b0, trial} - {2'b00, sw};

  always_ff @(posedge clk) begin
    case (state)
      S_CHECK: begin
        magnitude_low <= se_negative ? ({1'b0, ~se_low} + 26'd1) : {1'b0, se_low};
      end
      S_MAGNITUDE: begin
        remainder    <= {1'b0, magnitude_high, magnitude_low[24:16]};
        dividend_low <= magnitude_low[15:0];
        quotient     <= 16'd0;
      end
      S_DIVIDE: begin
        if (!divide_select) begin
          trial_borrow <= trial_difference[35];
        end else begin
          dividend_low <= dividend_low << 1;
          if (!trial_borrow) begin
            remainder <= trial_difference[34:0];
            quotient  <= {quotient[14:0], 1'b1};
          end else begin
            remainder <= trial;
            quotient  <= {quotient[14:0], 1'b0};
          end
        end
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Loop filter and outputs
  // --------------------------------------------------------------------------

  logic signed [15:0] mean_value;
  logic signed [15:0] correction;
  logic signed [16:0] delay_difference;
  logic [4:0]         correction_shift;

  assign correction_shift = 5'd3 + 5'(loop_shift);
  assign delay_difference = $signed({7'd0, delay_now}) - 17'(correction);

  // Delay window, taken at the start of each fit
  logic [9:0] lower_q;
  logic [9:0] upper_q;
  logic       below_window;
  logic       above_window;
  logic       empty_window;

  always_ff @(posedge clk) begin
    if (start) begin
      lower_q <= window_lower;
      upper_q <= window_upper;
    end
  end

  // The bounds are compared with delay_now against correction plus each
  // bound: delay_now - correction < lower_q is delay_now < correction +
  // lower_q, and delay_now - correction > upper_q is delay_now > correction +
  // upper_q, so the comparisons run beside the subtraction, not after it.
  // With h the signed bits [15:10] of correction and l its unsigned bits
  // [9:0], correction + bound = (h + c) * 1024 + s, where {c, s} = l + bound
  // is an 11-bit sum that S_CORRECT registers beside correction itself. A
  // sum whose h + c is 1 or more is at least 1024, above every delay; one
  // whose h + c is -1 or less is negative, below every delay; otherwise the
  // 10-bit s is compared with delay_now. The window registers change only on
  // start, which sends the fit back to S_WAIT_FIRST, so S_FINISH always
  // follows an S_CORRECT with the same bounds.
  logic signed [15:0] correction_next;
  logic [10:0]        window_low_part;
  logic [10:0]        window_high_part;
  logic signed [5:0]  correction_high;
  logic               low_sum_over;
  logic               low_sum_under;
  logic               high_sum_over;
  logic               high_sum_under;

  assign correction_next = mean_value >>> correction_shift;

  always_ff @(posedge clk) begin
    if (state == S_CORRECT) begin
      window_low_part  <= {1'b0, correction_next[9:0]} + {1'b0, lower_q};
      window_high_part <= {1'b0, correction_next[9:0]} + {1'b0, upper_q};
    end
  end

  assign correction_high = correction[15:10];
  assign low_sum_over    = (!correction_high[5] && correction_high != 6'sd0) ||
                           (correction_high == 6'sd0 && window_low_part[10]);
  assign low_sum_under   = correction_high[5] && !(correction_high == -6'sd1 && window_low_part[10]);
  assign high_sum_over   = (!correction_high[5] && correction_high != 6'sd0) ||
                           (correction_high == 6'sd0 && window_high_part[10]);
  assign high_sum_under  = correction_high[5] && !(correction_high == -6'sd1 && window_high_part[10]);

  assign below_window = low_sum_over || (!low_sum_under && delay_now < window_low_part[9:0]);
  assign above_window = high_sum_under || (!high_sum_over && delay_now > window_high_part[9:0]);
  assign empty_window = lower_q > upper_q;

  always_ff @(posedge clk) begin
    case (state)
      S_SIGN: begin
        mean_value <= se_negative ? -$signed(quotient) : $signed(quotient);
      end
      S_CORRECT: begin
        correction <= mean_value >>> correction_shift;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done       <= 1'b0;
      load       <= 1'b0;
      new_delay  <= 10'd0;
      low_weight <= 1'b0;
      mean       <= 16'd0;
      weight     <= 32'd0;
      window_hit <= 1'b0;
    end else begin
      done       <= 1'b0;
      load       <= 1'b0;
      window_hit <= 1'b0;
      if (!start && state == S_CHECK) begin
        weight <= (sw[33:32] != 2'b00) ? 32'hffff_ffff : sw[31:0];
        if (weight_low) begin
          done       <= 1'b1;
          low_weight <= 1'b1;
        end
      end
      if (!start && state == S_FINISH) begin
        done       <= 1'b1;
        load       <= !empty_window;
        low_weight <= 1'b0;
        mean       <= mean_value;
        window_hit <= empty_window || below_window || above_window;
        if (below_window) begin
          new_delay <= lower_q;
        end else if (above_window) begin
          new_delay <= upper_q;
        end else begin
          new_delay <= delay_difference[9:0];
        end
      end
    end
  end

endmodule
