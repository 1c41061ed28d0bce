// ============================================================================
// window_compare.sv  Window comparisons against 18-bit sums
// ============================================================================
// The estimator sets below_window when
// delay_now - correction < lower_q and above_window when delay_now -
// correction > upper_q. It compares delay_now with 11-bit sums of the low
// ten bits of correction and each bound, and decides from the high bits of
// correction whether the whole sum lies above or below every delay. `make
// window-proof` proves with Yosys's sat that both forms agree for every value
// of correction, bounds and delay (46 input bits), and that a form with one
// carry term inverted (WINDOW_COMPARE_BAD) does not.
module window_compare (
  input  logic signed [15:0] correction,
  input  logic [9:0]         lower_q,
  input  logic [9:0]         upper_q,
  input  logic [9:0]         delay_now,
  output logic               ok
);
  // Reference: correction plus each bound as 18-bit signed sums
  logic signed [17:0] low_sum;
  logic signed [17:0] high_sum;
  logic               below_sum;
  logic               above_sum;

  assign low_sum   = 18'(correction) + $signed({8'd0, lower_q});
  assign high_sum  = 18'(correction) + $signed({8'd0, upper_q});
  assign below_sum = $signed({8'd0, delay_now}) < low_sum;
  assign above_sum = $signed({8'd0, delay_now}) > high_sum;

  // The form of the patch, with the same expressions
  logic [10:0]       window_low_part;
  logic [10:0]       window_high_part;
  logic signed [5:0] correction_high;
  logic              low_sum_over;
  logic              low_sum_under;
  logic              high_sum_over;
  logic              high_sum_under;
  logic              below_window;
  logic              above_window;

  assign window_low_part  = {1'b0, correction[9:0]} + {1'b0, lower_q};
  assign window_high_part = {1'b0, correction[9:0]} + {1'b0, upper_q};
  assign correction_high  = correction[15:10];
  assign low_sum_over     = (!correction_high[5] && correction_high != 6'sd0) ||
                            (correction_high == 6'sd0 && window_low_part[10]);
`ifdef WINDOW_COMPARE_BAD
  assign low_sum_under    = correction_high[5] && !(correction_high == -6'sd1 && !window_low_part[10]);
`else
  assign low_sum_under    = correction_high[5] && !(correction_high == -6'sd1 && window_low_part[10]);
`endif
  assign high_sum_over    = (!correction_high[5] && correction_high != 6'sd0) ||
                            (correction_high == 6'sd0 && window_high_part[10]);
  assign high_sum_under   = correction_high[5] && !(correction_high == -6'sd1 && window_high_part[10]);

  assign below_window = low_sum_over || (!low_sum_under && delay_now < window_low_part[9:0]);
  assign above_window = high_sum_under || (!high_sum_over && delay_now > window_high_part[9:0]);

  assign ok = (below_window == below_sum) && (above_window == above_sum);
endmodule
