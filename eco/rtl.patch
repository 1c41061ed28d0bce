diff -ruN a/rtl/sbs_estimator.sv b/rtl/sbs_estimator.sv
--- a/rtl/sbs_estimator.sv	2026-12-24 02:50:58.908941850 +0000
+++ b/rtl/sbs_estimator.sv	2026-12-24 02:50:58.913145194 +0000
@@ -15,13 +15,16 @@
   input  logic [9:0]  delay_now,
   input  logic [31:0] threshold,
   input  logic [2:0]  loop_shift,
+  input  logic [9:0]  window_lower,
+  input  logic [9:0]  window_upper,
 
   output logic        done,
   output logic        load,
   output logic [9:0]  new_delay,
   output logic        low_weight,
   output logic [15:0] mean,
-  output logic [31:0] weight
+  output logic [31:0] weight,
+  output logic        window_hit
 );
 
   // --------------------------------------------------------------------------
@@ -437,6 +440,62 @@
   assign correction_shift = 5'd3 + 5'(loop_shift);
   assign delay_difference = $signed({7'd0, delay_now}) - 17'(correction);
 
+  // Delay window, taken at the start of each fit
+  logic [9:0] lower_q;
+  logic [9:0] upper_q;
+  logic       below_window;
+  logic       above_window;
+  logic       empty_window;
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      lower_q <= window_lower;
+      upper_q <= window_upper;
+    end
+  end
+
+  // The bounds are compared with delay_now against correction plus each
+  // bound: delay_now - correction < lower_q is delay_now < correction +
+  // lower_q, and delay_now - correction > upper_q is delay_now > correction +
+  // upper_q, so the comparisons run beside the subtraction, not after it.
+  // With h the signed bits [15:10] of correction and l its unsigned bits
+  // [9:0], correction + bound = (h + c) * 1024 + s, where {c, s} = l + bound
+  // is an 11-bit sum that S_CORRECT registers beside correction itself. A
+  // sum whose h + c is 1 or more is at least 1024, above every delay; one
+  // whose h + c is -1 or less is negative, below every delay; otherwise the
+  // 10-bit s is compared with delay_now. The window registers change only on
+  // start, which sends the fit back to S_WAIT_FIRST, so S_FINISH always
+  // follows an S_CORRECT with the same bounds.
+  logic signed [15:0] correction_next;
+  logic [10:0]        window_low_part;
+  logic [10:0]        window_high_part;
+  logic signed [5:0]  correction_high;
+  logic               low_sum_over;
+  logic               low_sum_under;
+  logic               high_sum_over;
+  logic               high_sum_under;
+
+  assign correction_next = mean_value >>> correction_shift;
+
+  always_ff @(posedge clk) begin
+    if (state == S_CORRECT) begin
+      window_low_part  <= {1'b0, correction_next[9:0]} + {1'b0, lower_q};
+      window_high_part <= {1'b0, correction_next[9:0]} + {1'b0, upper_q};
+    end
+  end
+
+  assign correction_high = correction[15:10];
+  assign low_sum_over    = (!correction_high[5] && correction_high != 6'sd0) ||
+                           (correction_high == 6'sd0 && window_low_part[10]);
+  assign low_sum_under   = correction_high[5] && !(correction_high == -6'sd1 && window_low_part[10]);
+  assign high_sum_over   = (!correction_high[5] && correction_high != 6'sd0) ||
+                           (correction_high == 6'sd0 && window_high_part[10]);
+  assign high_sum_under  = correction_high[5] && !(correction_high == -6'sd1 && window_high_part[10]);
+
+  assign below_window = low_sum_over || (!low_sum_under && delay_now < window_low_part[9:0]);
+  assign above_window = high_sum_under || (!high_sum_over && delay_now > window_high_part[9:0]);
+  assign empty_window = lower_q > upper_q;
+
   always_ff @(posedge clk) begin
     case (state)
       S_SIGN: begin
@@ -458,9 +517,11 @@
       low_weight <= 1'b0;
       mean       <= 16'd0;
       weight     <= 32'd0;
+      window_hit <= 1'b0;
     end else begin
-      done <= 1'b0;
-      load <= 1'b0;
+      done       <= 1'b0;
+      load       <= 1'b0;
+      window_hit <= 1'b0;
       if (!start && state == S_CHECK) begin
         weight <= (sw[33:32] != 2'b00) ? 32'hffff_ffff : sw[31:0];
         if (weight_low) begin
@@ -470,13 +531,14 @@
       end
       if (!start && state == S_FINISH) begin
         done       <= 1'b1;
-        load       <= 1'b1;
+        load       <= !empty_window;
         low_weight <= 1'b0;
         mean       <= mean_value;
-        if (delay_difference < 0) begin
-          new_delay <= 10'd0;
-        end else if (delay_difference > 17'sd1023) begin
-          new_delay <= 10'd1023;
+        window_hit <= empty_window || below_window || above_window;
+        if (below_window) begin
+          new_delay <= lower_q;
+        end else if (above_window) begin
+          new_delay <= upper_q;
         end else begin
           new_delay <= delay_difference[9:0];
         end
diff -ruN a/rtl/sbs_regs.sv b/rtl/sbs_regs.sv
--- a/rtl/sbs_regs.sv	2026-12-24 02:50:58.909177241 +0000
+++ b/rtl/sbs_regs.sv	2026-12-24 02:50:58.912219678 +0000
@@ -23,6 +23,8 @@
   output logic [9:0]  int_frames,
   output logic [7:0]  wait_frames,
   output logic [31:0] threshold,
+  output logic [9:0]  window_lower,
+  output logic [9:0]  window_upper,
   output logic        delay_write,
   output logic [9:0]  delay_value,
 
@@ -31,6 +33,7 @@
   input  logic [1:0]  loop_phase,
   input  logic        low_weight,
   input  logic        saturated,
+  input  logic        window_hit,
   output logic        sat_clear,
   input  logic        tracking_on,
   input  logic [9:0]  delay_now,
@@ -79,6 +82,7 @@
   localparam logic [15:0] ADDR_LOOP_MEAN   = 16'h0009;
   localparam logic [15:0] ADDR_LOOP_WEIGHT = 16'h000A;
   localparam logic [15:0] ADDR_LOAD_COUNT  = 16'h000B;
+  localparam logic [15:0] ADDR_WINDOW      = 16'h000C;
 
   typedef enum logic [1:0] {
     ACCESS_IDLE,
@@ -152,7 +156,7 @@
   assign is_coef     = command_address_q[15:7] == 9'b0001_0000_0;
   assign is_gain     = command_address_q[15:8] == 8'h20;
   assign is_table    = is_coef || is_gain;
-  assign is_register = command_address_q <= ADDR_LOAD_COUNT;
+  assign is_register = command_address_q <= ADDR_WINDOW;
 
   always_comb begin
     case (command_address_q)
@@ -163,7 +167,8 @@
       ADDR_INT_FRAMES,
       ADDR_WAIT_FRAMES,
       ADDR_THRESHOLD,
-      ADDR_BAD_FRAMES: is_writable = 1'b1;
+      ADDR_BAD_FRAMES,
+      ADDR_WINDOW:     is_writable = 1'b1;
       default:         is_writable = 1'b0;
     endcase
   end
@@ -277,6 +282,30 @@
 
   assign threshold = threshold_q;
 
+  // Delay window
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_lower <= 10'd0;
+      window_upper <= 10'd1023;
+    end else if (register_write && command_address_q == ADDR_WINDOW) begin
+      window_lower <= command_wdata_q[9:0];
+      window_upper <= command_wdata_q[25:16];
+    end
+  end
+
+  // A limited fit in the cycle of a clearing write leaves the flag set
+  logic window_limit_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_limit_q <= 1'b0;
+    end else if (window_hit) begin
+      window_limit_q <= 1'b1;
+    end else if (register_write && command_address_q == ADDR_STATUS && command_wdata_q[6]) begin
+      window_limit_q <= 1'b0;
+    end
+  end
+
   // Delay write pulse
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -334,7 +363,7 @@
     case (command_address_q)
       ADDR_ID:          register_rdata = ID_VALUE;
       ADDR_MODE:        register_rdata = {30'd0, mode};
-      ADDR_STATUS:      register_rdata = {26'd0, loop_phase, saturated, low_weight, power_state};
+      ADDR_STATUS:      register_rdata = {25'd0, window_limit_q, loop_phase, saturated, low_weight, power_state};
       ADDR_LOOP_CTRL:   register_rdata = {25'd0, loop_shift, 3'd0, loop_closed};
       ADDR_DELAY:       register_rdata = {22'd0, delay_now};
       ADDR_INT_FRAMES:  register_rdata = {22'd0, int_frames};
@@ -344,6 +373,7 @@
       ADDR_LOOP_MEAN:   register_rdata = {16'd0, loop_mean};
       ADDR_LOOP_WEIGHT: register_rdata = loop_weight;
       ADDR_LOAD_COUNT:  register_rdata = {16'd0, load_count_q};
+      ADDR_WINDOW:      register_rdata = {6'd0, window_upper, 6'd0, window_lower};
       default:          register_rdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/sbs_top.sv b/rtl/sbs_top.sv
--- a/rtl/sbs_top.sv	2026-12-24 02:50:58.909478506 +0000
+++ b/rtl/sbs_top.sv	2026-12-24 02:50:58.912524881 +0000
@@ -225,6 +225,9 @@
   logic [9:0]  reg_int_frames;
   logic [7:0]  reg_wait_frames;
   logic [31:0] reg_threshold;
+  logic [9:0]  reg_window_lower;
+  logic [9:0]  reg_window_upper;
+  logic        est_window_hit;
   logic        reg_delay_write;
   logic [9:0]  reg_delay_value;
   logic        sat_clear;
@@ -269,12 +272,15 @@
     .int_frames   (reg_int_frames),
     .wait_frames  (reg_wait_frames),
     .threshold    (reg_threshold),
+    .window_lower (reg_window_lower),
+    .window_upper (reg_window_upper),
     .delay_write  (reg_delay_write),
     .delay_value  (reg_delay_value),
     .power_state  (power_state),
     .loop_phase   (loop_phase),
     .low_weight   (est_low_weight),
     .saturated    (xspec_saturated),
+    .window_hit   (est_window_hit),
     .sat_clear    (sat_clear),
     .tracking_on  (en_tracking_q),
     .delay_now    (fir_delay),
@@ -565,22 +571,25 @@
   );
 
   sbs_estimator u_estimator (
-    .clk        (clk_estimator),
-    .rst_n      (smp_rst_n),
-    .start      (est_start),
-    .busy       (),
-    .rd_en      (est_rd_en),
-    .rd_addr    (est_rd_addr),
-    .rd_data    (est_rd_data),
-    .delay_now  (fir_delay),
-    .threshold  (reg_threshold),
-    .loop_shift (reg_loop_shift),
-    .done       (est_done),
-    .load       (est_load),
-    .new_delay  (est_new_delay),
-    .low_weight (est_low_weight),
-    .mean       (est_mean),
-    .weight     (est_weight)
+    .clk          (clk_estimator),
+    .rst_n        (smp_rst_n),
+    .start        (est_start),
+    .busy         (),
+    .rd_en        (est_rd_en),
+    .rd_addr      (est_rd_addr),
+    .rd_data      (est_rd_data),
+    .delay_now    (fir_delay),
+    .threshold    (reg_threshold),
+    .loop_shift   (reg_loop_shift),
+    .window_lower (reg_window_lower),
+    .window_upper (reg_window_upper),
+    .done         (est_done),
+    .load         (est_load),
+    .new_delay    (est_new_delay),
+    .low_weight   (est_low_weight),
+    .mean         (est_mean),
+    .weight       (est_weight),
+    .window_hit   (est_window_hit)
   );
 
   // --------------------------------------------------------------------------
