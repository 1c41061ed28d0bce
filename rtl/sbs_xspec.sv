// ============================================================================
// sbs_xspec.sv  Cross-spectrum integration into two SRAM banks
// ============================================================================

module sbs_xspec (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] in_ire,
  input  logic [15:0] in_iim,
  input  logic [15:0] in_qre,
  input  logic [15:0] in_qim,
  input  logic [6:0]  in_k,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_epoch,

  input  logic        current_epoch,
  input  logic        integrate,
  input  logic [9:0]  int_frames,
  input  logic        start,
  input  logic        read_start,
  output logic        admitted,
  output logic        done,
  output logic        bank_done,
  output logic        saturated,
  input  logic        sat_clear,

  input  logic        est_rd_en,
  input  logic [6:0]  est_rd_addr,
  output logic [63:0] est_rd_data
);

  // --------------------------------------------------------------------------
  // Frame admission
  // --------------------------------------------------------------------------

  logic [10:0] frame_target;
  logic [10:0] target_now;
  logic [10:0] frame_count;
  logic [10:0] count_now;
  logic        bank_integrate;
  logic        read_bank;
  logic        read_bank_now;
  logic        bank_now;
  logic        admit_now;
  logic        first_now;
  logic        last_now;
  logic        frame_on;
  logic        frame_bank;
  logic        frame_first;
  logic        frame_last;

  // INT_FRAMES is taken when the integration starts
  assign target_now    = !start ? frame_target : (int_frames == 10'd0) ? 11'd1024 : {1'b0, int_frames};
  assign count_now     = start ? 11'd0 : frame_count;
  assign read_bank_now = read_start ? bank_done : read_bank;
  assign bank_now      = start ? ~read_bank_now : bank_integrate;
  assign admit_now     = in_valid & in_first & integrate & (in_epoch == current_epoch) & (count_now < target_now);
  assign first_now     = (count_now == 11'd0);
  assign last_now      = ((count_now + 11'd1) == target_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_target     <= 11'd1;
      frame_count      <= '0;
      bank_integrate   <= 1'b0;
      read_bank        <= 1'b1;
      frame_on         <= 1'b0;
      frame_bank       <= 1'b0;
      frame_first      <= 1'b0;
      frame_last       <= 1'b0;
      admitted         <= 1'b0;
    end else begin
      if (admit_now) begin
        frame_count <= count_now + 11'd1;
      end else if (start) begin
        frame_count <= 11'd0;
      end

      // The estimator reads the bank completed last when its fit starts,
      // and a new integration always writes the other bank
      read_bank <= read_bank_now;
      if (start) begin
        bank_integrate <= ~read_bank_now;
        frame_target   <= target_now;
      end

      // A frame still in flight from an integration that was dropped must
      // not count toward the next one
      if (in_valid && in_first) begin
        frame_on    <= admit_now;
        frame_bank  <= bank_now;
        frame_first <= first_now;
        frame_last  <= last_now;
      end else if (start || !integrate) begin
        frame_on    <= 1'b0;
      end

      admitted <= admit_now;
    end
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Register suffixes give the cycle, counted from the bin at the input, at
  // whose end the register is loaded. A bin arrives at most every other
  // cycle, so the two multipliers form the real products in cycle 1 and the
  // imaginary products in cycle 2, and every register loaded once per bin
  // holds its value for two cycles.
  logic        bin_valid;
  logic        bin_bank;
  logic        bin_first;
  logic        bin_last;

  assign bin_valid = in_valid & (in_first ? admit_now : frame_on & integrate & ~start);
  assign bin_bank  = in_first ? bank_now : frame_bank;
  assign bin_first = in_first ? first_now : frame_first;
  assign bin_last  = (in_first ? last_now : frame_last) & (in_k == 7'd127);

  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic               valid_4;
  logic               valid_5;
  logic               valid_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_1 <= bin_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  logic [6:0]         k_0;
  logic               bank_0;
  logic               first_0;
  logic               last_0;
  logic signed [15:0] i_re_0;
  logic signed [15:0] i_im_0;
  logic signed [15:0] q_re_0;
  logic signed [15:0] q_im_0;

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      k_0     <= in_k;
      bank_0  <= bin_bank;
      first_0 <= bin_first;
      last_0  <= bin_last;
      i_re_0  <= in_ire;
      i_im_0  <= in_iim;
      q_re_0  <= in_qre;
      q_im_0  <= in_qim;
    end
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Each 16 x 16 product is split on the Q operand into a signed high byte
  // and an unsigned low byte, so the multiply spans two register stages.
  logic signed [15:0] left_re;
  logic signed [15:0] left_im;

  assign left_re = valid_1 ? i_re_0 : i_im_0;
  assign left_im = valid_1 ? i_im_0 : i_re_0;

  logic               real_1;
  logic signed [23:0] re_high_1;
  logic signed [23:0] re_low_1;
  logic signed [23:0] im_high_1;
  logic signed [23:0] im_low_1;

  always_ff @(posedge clk) begin
    real_1    <= valid_1;
    re_high_1 <= left_re * $signed(q_re_0[15:8]);
    re_low_1  <= left_re * $signed({1'b0, q_re_0[7:0]});
    im_high_1 <= left_im * $signed(q_im_0[15:8]);
    im_low_1  <= left_im * $signed({1'b0, q_im_0[7:0]});
  end

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------

  logic               real_2;
  logic signed [31:0] re_product_2;
  logic signed [31:0] im_product_2;

  always_ff @(posedge clk) begin
    real_2       <= real_1;
    re_product_2 <= (32'(re_high_1) <<< 8) + 32'(re_low_1);
    im_product_2 <= (32'(im_high_1) <<< 8) + 32'(im_low_1);
  end

  // --------------------------------------------------------------------------
  // Scaled cross product
  // --------------------------------------------------------------------------

  // Real part first: I.re Q.re + I.im Q.im, then I.im Q.re - I.re Q.im
  logic               subtract;
  logic signed [32:0] cross_product;

  assign subtract = ~real_2;
  assign cross_product = 33'(re_product_2) + (33'(im_product_2) ^ {33{subtract}}) + 33'(subtract);

  logic signed [21:0] step_re_3;
  logic signed [21:0] step_im_4;

  always_ff @(posedge clk) begin
    if (valid_3) begin
      step_re_3 <= cross_product[32:11];
    end
    if (valid_4) begin
      step_im_4 <= cross_product[32:11];
    end
  end

  // --------------------------------------------------------------------------
  // Bin control
  // --------------------------------------------------------------------------

  logic [6:0]         k_2;
  logic               bank_2;
  logic               first_2;
  logic               last_2;
  logic [6:0]         k_4;
  logic               bank_4;
  logic               first_4;
  logic               last_4;

  always_ff @(posedge clk) begin
    if (valid_2) begin
      k_2     <= k_0;
      bank_2  <= bank_0;
      first_2 <= first_0;
      last_2  <= last_0;
    end
    if (valid_4) begin
      k_4     <= k_2;
      bank_4  <= bank_2;
      first_4 <= first_2;
      last_4  <= last_2;
    end
  end

  // --------------------------------------------------------------------------
  // Saturating accumulate
  // --------------------------------------------------------------------------

  logic [63:0]        bank0_data;
  logic [63:0]        bank1_data;
  logic [63:0]        old_word;
  logic signed [31:0] old_re;
  logic signed [31:0] old_im;

  assign old_word = bank_4 ? bank1_data : bank0_data;
  assign old_re   = first_4 ? 32'sd0 : old_word[63:32];
  assign old_im   = first_4 ? 32'sd0 : old_word[31:0];

  // The sums are registered before the clamp, which sits in front of the
  // bank data input, so the overflow select does not follow the carry chain.
  logic signed [32:0] total_re_5;
  logic signed [32:0] total_im_5;

  always_ff @(posedge clk) begin
    if (valid_5) begin
      total_re_5 <= 33'(old_re) + 33'(step_re_3);
      total_im_5 <= 33'(old_im) + 33'(step_im_4);
    end
  end

  logic               over_re;
  logic               over_im;
  logic [31:0]        sum_re;
  logic [31:0]        sum_im;

  assign over_re = total_re_5[32] ^ total_re_5[31];
  assign over_im = total_im_5[32] ^ total_im_5[31];
  assign sum_re  = over_re ? {total_re_5[32], {31{~total_re_5[32]}}} : total_re_5[31:0];
  assign sum_im  = over_im ? {total_im_5[32], {31{~total_im_5[32]}}} : total_im_5[31:0];

  // --------------------------------------------------------------------------
  // Completion and saturation flag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done      <= 1'b0;
      bank_done <= 1'b1;
      saturated <= 1'b0;
    end else begin
      done <= valid_6 & last_4;
      if (valid_6 && last_4) begin
        bank_done <= bank_4;
      end
      saturated <= (saturated & ~sat_clear) | (valid_6 & (over_re | over_im));
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  // A bin is read in cycle 3 and written back in cycle 6, so with one bin
  // every other cycle reads and write-backs fall on alternate cycles. A bin
  // must never follow the previous one by exactly three cycles, or its read
  // meets a write-back. The bank under fit serves estimator reads.
  logic        read_request;
  logic [63:0] write_word;
  logic        write_hit0;
  logic        write_hit1;
  logic        read_hit0;
  logic        read_hit1;
  logic        est_hit0;
  logic        est_hit1;
  logic        bank0_men;
  logic        bank0_wen;
  logic        bank0_ren;
  logic [7:0]  bank0_addr;
  logic [63:0] bank0_dout;
  logic        bank1_men;
  logic        bank1_wen;
  logic        bank1_ren;
  logic [7:0]  bank1_addr;
  logic [63:0] bank1_dout;

  assign read_request = valid_3 & ~first_2;
  assign write_word   = {sum_re, sum_im};

  assign write_hit0 = valid_6 & ~bank_4;
  assign write_hit1 = valid_6 & bank_4;
  assign read_hit0  = read_request & ~bank_2;
  assign read_hit1  = read_request & bank_2;
  assign est_hit0   = est_rd_en & ~read_bank;
  assign est_hit1   = est_rd_en & read_bank;

  assign bank0_men  = write_hit0 | read_hit0 | est_hit0;
  assign bank0_wen  = write_hit0;
  assign bank0_ren  = ~write_hit0 & (read_hit0 | est_hit0);
  assign bank0_addr = write_hit0 ? {1'b0, k_4} : (read_hit0 ? {1'b0, k_2} : {1'b0, est_rd_addr});

  assign bank1_men  = write_hit1 | read_hit1 | est_hit1;
  assign bank1_wen  = write_hit1;
  assign bank1_ren  = ~write_hit1 & (read_hit1 | est_hit1);
  assign bank1_addr = write_hit1 ? {1'b0, k_4} : (read_hit1 ? {1'b0, k_2} : {1'b0, est_rd_addr});

  sbs_sram_1p_256x64 u_bank0 (
    .clk  (clk),
    .men  (bank0_men),
    .wen  (bank0_wen),
    .ren  (bank0_ren),
    .addr (bank0_addr),
    .din  (write_word),
    .dout (bank0_dout)
  );

  sbs_sram_1p_256x64 u_bank1 (
    .clk  (clk),
    .men  (bank1_men),
    .wen  (bank1_wen),
    .ren  (bank1_ren),
    .addr (bank1_addr),
    .din  (write_word),
    .dout (bank1_dout)
  );

  // DOUT goes straight into these registers
  always_ff @(posedge clk) begin
    bank0_data <= bank0_dout;
    bank1_data <= bank1_dout;
  end

  assign est_rd_data = read_bank ? bank1_data : bank0_data;

endmodule
