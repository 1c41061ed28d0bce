// ============================================================================
// sbs_top.sv  Digital sideband separator top level
// ============================================================================

module sbs_top #(
  parameter int TAPS = 6
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [7:0]  sample_i,
  input  logic [7:0]  sample_q,
  input  logic        sample_valid,
  input  logic        sample_sync,
  output logic [15:0] spec_re,
  output logic [15:0] spec_im,
  output logic [6:0]  spec_bin,
  output logic        spec_sideband,
  output logic        spec_valid,
  output logic        spec_frame,
  input  logic        clk_scan,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_strobe,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_strobe,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------
  logic clk_smp_root;
  logic clk_ring_root;
  logic clk_aon;

  sbs_clock_mux u_clk_smp_mux (
    .a0      (clk_smp),
    .a1      (clk_scan),
    .select  (test_mode),
    .clk_out (clk_smp_root)
  );

  sbs_clock_mux u_clk_ring_mux (
    .a0      (clk_ring),
    .a1      (clk_scan),
    .select  (test_mode),
    .clk_out (clk_ring_root)
  );

  assign clk_aon = clk_smp_root;

  // --------------------------------------------------------------------------
  // Reset synchronisers
  // --------------------------------------------------------------------------
  logic smp_rst_n;
  logic ring_rst_n;

  sbs_reset_sync u_rst_smp_sync (
    .clk       (clk_aon),
    .rst_pin_n (rst_smp_n),
    .test_mode (test_mode),
    .rst_n     (smp_rst_n)
  );

  sbs_reset_sync u_rst_ring_sync (
    .clk       (clk_ring_root),
    .rst_pin_n (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  // --------------------------------------------------------------------------
  // Regional enables and clock gates
  // --------------------------------------------------------------------------
  logic en_front_next;
  logic en_spectral_next;
  logic en_tracking_next;
  logic en_estimator_next;
  logic en_front_q;
  logic en_spectral_q;
  logic en_tracking_q;
  logic en_estimator_q;
  logic clk_front;
  logic clk_spectral;
  logic clk_tracking;
  logic clk_estimator;

  always_ff @(posedge clk_aon or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      en_front_q     <= 1'b0;
      en_spectral_q  <= 1'b0;
      en_tracking_q  <= 1'b0;
      en_estimator_q <= 1'b0;
    end else begin
      en_front_q     <= en_front_next;
      en_spectral_q  <= en_spectral_next;
      en_tracking_q  <= en_tracking_next;
      en_estimator_q <= en_estimator_next;
    end
  end

  sbs_clock_gate u_cg_front (
    .clk         (clk_smp_root),
    .enable      (en_front_q),
    .scan_enable (scan_en),
    .gated_clk   (clk_front)
  );

  sbs_clock_gate u_cg_spectral (
    .clk         (clk_smp_root),
    .enable      (en_spectral_q),
    .scan_enable (scan_en),
    .gated_clk   (clk_spectral)
  );

  sbs_clock_gate u_cg_tracking (
    .clk         (clk_smp_root),
    .enable      (en_tracking_q),
    .scan_enable (scan_en),
    .gated_clk   (clk_tracking)
  );

  sbs_clock_gate u_cg_estimator (
    .clk         (clk_smp_root),
    .enable      (en_estimator_q),
    .scan_enable (scan_en),
    .gated_clk   (clk_estimator)
  );

  // A one-cycle pulse from a gated region stays high when its clock stops,
  // so the always-on logic takes it only in the cycle after a clock edge of
  // that region.
  logic front_edge_q;
  logic tracking_edge_q;
  logic estimator_edge_q;

  always_ff @(posedge clk_aon or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      front_edge_q     <= 1'b0;
      tracking_edge_q  <= 1'b0;
      estimator_edge_q <= 1'b0;
    end else begin
      front_edge_q     <= en_front_q;
      tracking_edge_q  <= en_tracking_q;
      estimator_edge_q <= en_estimator_q;
    end
  end

  // --------------------------------------------------------------------------
  // Sample port registers
  // --------------------------------------------------------------------------
  logic [7:0] port_i_q;
  logic [7:0] port_q_q;
  logic       port_valid_q;
  logic       port_sync_q;

  always_ff @(posedge clk_aon or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      port_i_q     <= 8'd0;
      port_q_q     <= 8'd0;
      port_valid_q <= 1'b0;
      port_sync_q  <= 1'b0;
    end else begin
      port_i_q     <= sample_i;
      port_q_q     <= sample_q;
      port_valid_q <= sample_valid;
      port_sync_q  <= sample_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Ring node and clock-domain crossing
  // --------------------------------------------------------------------------
  logic        ring_req;
  logic        ring_req_write;
  logic [15:0] ring_req_address;
  logic [31:0] ring_req_wdata;
  logic        ring_ack_sync;
  logic        ring_ready_sync;
  logic        smp_req_sync;
  logic        smp_ack;
  logic        smp_ready;
  logic [2:0]  smp_rsp_status;
  logic [31:0] smp_rsp_rdata;

  sbs_ring u_ring (
    .clk         (clk_ring_root),
    .rst_n       (ring_rst_n),
    .in_data     (ring_in_data),
    .in_strobe   (ring_in_strobe),
    .out_data    (ring_out_data),
    .out_strobe  (ring_out_strobe),
    .req         (ring_req),
    .req_write   (ring_req_write),
    .req_address (ring_req_address),
    .req_wdata   (ring_req_wdata),
    .ack_sync    (ring_ack_sync),
    .ready_sync  (ring_ready_sync),
    .rsp_status  (smp_rsp_status),
    .rsp_rdata   (smp_rsp_rdata)
  );

  // The request synchroniser resets high, so the ready level rises only
  // after a real low request has crossed.
  sbs_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_req (
    .clk   (clk_aon),
    .rst_n (smp_rst_n),
    .d     (ring_req),
    .q     (smp_req_sync)
  );

  // The acknowledge synchroniser resets high, so after a ring reset the node
  // stays busy until the real acknowledge level has crossed.
  sbs_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk   (clk_ring_root),
    .rst_n (ring_rst_n),
    .d     (smp_ack),
    .q     (ring_ack_sync)
  );

  sbs_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_ready (
    .clk   (clk_ring_root),
    .rst_n (ring_rst_n),
    .d     (smp_ready),
    .q     (ring_ready_sync)
  );

  // --------------------------------------------------------------------------
  // Register bank
  // --------------------------------------------------------------------------
  logic [1:0]  reg_mode;
  logic        reg_loop_closed;
  logic [2:0]  reg_loop_shift;
  logic [9:0]  reg_int_frames;
  logic [7:0]  reg_wait_frames;
  logic [31:0] reg_threshold;
  logic [9:0]  reg_window_lower;
  logic [9:0]  reg_window_upper;
  logic        est_window_hit;
  logic        reg_delay_write;
  logic [9:0]  reg_delay_value;
  logic        sat_clear;
  logic        coef_allowed;
  logic        gain_allowed;
  logic        coef_req;
  logic        coef_write;
  logic [6:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_ack;
  logic [31:0] coef_rdata;
  logic        gain_req;
  logic        gain_write;
  logic [7:0]  gain_addr;
  logic [31:0] gain_wdata;
  logic        gain_ack;
  logic [31:0] gain_rdata;
  logic [1:0]  power_state;
  logic [1:0]  loop_phase;
  logic        est_low_weight;
  logic [15:0] est_mean;
  logic [31:0] est_weight;
  logic        xspec_saturated;
  logic [9:0]  fir_delay;
  logic        fft_bad_frame;
  logic        fft_bad_pulse;
  logic        fir_load_done;
  logic        fir_load_pulse;

  assign fft_bad_frame = fft_bad_pulse & front_edge_q;
  assign fir_load_done = fir_load_pulse & front_edge_q;

  sbs_regs u_regs (
    .clk          (clk_aon),
    .rst_n        (smp_rst_n),
    .req_sync     (smp_req_sync),
    .req_write    (ring_req_write),
    .req_address  (ring_req_address),
    .req_wdata    (ring_req_wdata),
    .ack          (smp_ack),
    .ready        (smp_ready),
    .rsp_status   (smp_rsp_status),
    .rsp_rdata    (smp_rsp_rdata),
    .mode         (reg_mode),
    .loop_closed  (reg_loop_closed),
    .loop_shift   (reg_loop_shift),
    .int_frames   (reg_int_frames),
    .wait_frames  (reg_wait_frames),
    .threshold    (reg_threshold),
    .window_lower (reg_window_lower),
    .window_upper (reg_window_upper),
    .delay_write  (reg_delay_write),
    .delay_value  (reg_delay_value),
    .power_state  (power_state),
    .loop_phase   (loop_phase),
    .low_weight   (est_low_weight),
    .saturated    (xspec_saturated),
    .window_hit   (est_window_hit),
    .sat_clear    (sat_clear),
    .tracking_on  (en_tracking_q),
    .delay_now    (fir_delay),
    .loop_mean    (est_mean),
    .loop_weight  (est_weight),
    .bad_frame    (fft_bad_frame),
    .load_done    (fir_load_done),
    .coef_allowed (coef_allowed),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata),
    .gain_allowed (gain_allowed),
    .gain_req     (gain_req),
    .gain_write   (gain_write),
    .gain_addr    (gain_addr),
    .gain_wdata   (gain_wdata),
    .gain_ack     (gain_ack),
    .gain_rdata   (gain_rdata)
  );

  // --------------------------------------------------------------------------
  // Power and loop control
  // --------------------------------------------------------------------------
  logic       accept;
  logic       xspec_integrate;
  logic       xspec_start;
  logic       xspec_done;
  logic       xspec_done_pulse;
  logic       est_start;
  logic       est_done;
  logic       est_done_pulse;
  logic       est_load;
  logic       est_load_pulse;
  logic       est_window_pulse;

  assign xspec_done     = xspec_done_pulse & tracking_edge_q;
  assign est_done       = est_done_pulse & estimator_edge_q;
  assign est_load       = est_load_pulse & estimator_edge_q;
  assign est_window_hit = est_window_pulse & estimator_edge_q;
  logic [9:0] est_new_delay;
  logic       fir_load_req;
  logic [9:0] fir_load_delay;
  logic       fir_load_busy;

  sbs_power u_power (
    .clk               (clk_aon),
    .rst_n             (smp_rst_n),
    .mode              (reg_mode),
    .loop_closed       (reg_loop_closed),
    .wait_frames       (reg_wait_frames),
    .delay_write       (reg_delay_write),
    .delay_value       (reg_delay_value),
    .port_valid        (port_valid_q),
    .port_sync         (port_sync_q),
    .accept            (accept),
    .integrate         (xspec_integrate),
    .integrate_start   (xspec_start),
    .integrate_done    (xspec_done),
    .fit_start         (est_start),
    .fit_done          (est_done),
    .fit_load          (est_load),
    .fit_delay         (est_new_delay),
    .load_req          (fir_load_req),
    .load_delay        (fir_load_delay),
    .load_busy         (fir_load_busy),
    .load_done         (fir_load_done),
    .en_front_next     (en_front_next),
    .en_spectral_next  (en_spectral_next),
    .en_tracking_next  (en_tracking_next),
    .en_estimator_next (en_estimator_next),
    .state             (power_state),
    .loop_phase        (loop_phase),
    .coef_allowed      (coef_allowed),
    .gain_allowed      (gain_allowed)
  );

  // --------------------------------------------------------------------------
  // Front region
  // --------------------------------------------------------------------------
  logic [7:0]  ingress_i;
  logic [7:0]  ingress_q;
  logic        ingress_iv;
  logic        ingress_qv;
  logic        ingress_start;
  logic        ingress_sync;
  logic        ingress_resync;
  logic [3:0]  fir_d_int;
  logic        fir_epoch;
  logic [9:0]  fir_re;
  logic [9:0]  fir_im;
  logic        fir_valid;
  logic        fir_start;
  logic        fir_sync;
  logic        fir_resync;
  logic        fir_out_epoch;
  logic [15:0] fft_re;
  logic [15:0] fft_im;
  logic [7:0]  fft_pos;
  logic        fft_valid;
  logic        fft_first;
  logic        fft_bad;
  logic        fft_epoch;

  sbs_ingress u_ingress (
    .clk        (clk_front),
    .rst_n      (smp_rst_n),
    .in_i       (port_i_q),
    .in_q       (port_q_q),
    .in_valid   (port_valid_q),
    .in_sync    (port_sync_q),
    .accept     (accept),
    .d_int      (fir_d_int),
    .out_i      (ingress_i),
    .out_q      (ingress_q),
    .out_iv     (ingress_iv),
    .out_qv     (ingress_qv),
    .out_start  (ingress_start),
    .out_sync   (ingress_sync),
    .out_resync (ingress_resync)
  );

  sbs_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk        (clk_front),
    .rst_n      (smp_rst_n),
    .in_i       (ingress_i),
    .in_q       (ingress_q),
    .in_iv      (ingress_iv),
    .in_qv      (ingress_qv),
    .in_start   (ingress_start),
    .in_sync    (ingress_sync),
    .in_resync  (ingress_resync),
    .load_req   (fir_load_req),
    .load_delay (fir_load_delay),
    .load_busy  (fir_load_busy),
    .load_done  (fir_load_pulse),
    .epoch      (fir_epoch),
    .delay_q    (fir_delay),
    .d_int      (fir_d_int),
    .tbl_req    (coef_req),
    .tbl_write  (coef_write),
    .tbl_addr   (coef_addr),
    .tbl_wdata  (coef_wdata),
    .tbl_ack    (coef_ack),
    .tbl_rdata  (coef_rdata),
    .out_re     (fir_re),
    .out_im     (fir_im),
    .out_valid  (fir_valid),
    .out_start  (fir_start),
    .out_sync   (fir_sync),
    .out_resync (fir_resync),
    .out_epoch  (fir_out_epoch)
  );

  sbs_fft u_fft (
    .clk       (clk_front),
    .rst_n     (smp_rst_n),
    .in_re     (fir_re),
    .in_im     (fir_im),
    .in_valid  (fir_valid),
    .in_start  (fir_start),
    .in_sync   (fir_sync),
    .in_resync (fir_resync),
    .in_epoch  (fir_out_epoch),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .out_pos   (fft_pos),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_bad   (fft_bad),
    .out_epoch (fft_epoch),
    .bad_frame (fft_bad_pulse)
  );

  // --------------------------------------------------------------------------
  // Spectral region
  // --------------------------------------------------------------------------
  logic [15:0] reorder_re;
  logic [15:0] reorder_im;
  logic [6:0]  reorder_k;
  logic        reorder_valid;
  logic        reorder_first;
  logic        reorder_epoch;
  logic        reorder_phase;
  logic [15:0] pair_ire;
  logic [15:0] pair_iim;
  logic [15:0] pair_qre;
  logic [15:0] pair_qim;
  logic [6:0]  pair_k;
  logic        pair_valid;
  logic        pair_first;
  logic        pair_epoch;
  logic [15:0] combiner_re;
  logic [15:0] combiner_im;
  logic [6:0]  combiner_bin;
  logic        combiner_sideband;
  logic        combiner_valid;
  logic        combiner_frame;

  sbs_reorder u_reorder (
    .clk       (clk_spectral),
    .rst_n     (smp_rst_n),
    .in_re     (fft_re),
    .in_im     (fft_im),
    .in_pos    (fft_pos),
    .in_valid  (fft_valid),
    .in_first  (fft_first),
    .in_bad    (fft_bad),
    .in_epoch  (fft_epoch),
    .out_re    (reorder_re),
    .out_im    (reorder_im),
    .out_k     (reorder_k),
    .out_valid (reorder_valid),
    .out_first (reorder_first),
    .out_epoch (reorder_epoch),
    .out_phase (reorder_phase)
  );

  sbs_pair u_pair (
    .clk       (clk_spectral),
    .rst_n     (smp_rst_n),
    .in_re     (reorder_re),
    .in_im     (reorder_im),
    .in_k      (reorder_k),
    .in_valid  (reorder_valid),
    .in_first  (reorder_first),
    .in_epoch  (reorder_epoch),
    .in_phase  (reorder_phase),
    .out_ire   (pair_ire),
    .out_iim   (pair_iim),
    .out_qre   (pair_qre),
    .out_qim   (pair_qim),
    .out_k     (pair_k),
    .out_valid (pair_valid),
    .out_first (pair_first),
    .out_epoch (pair_epoch)
  );

  sbs_combiner u_combiner (
    .clk           (clk_spectral),
    .rst_n         (smp_rst_n),
    .in_ire        (pair_ire),
    .in_iim        (pair_iim),
    .in_qre        (pair_qre),
    .in_qim        (pair_qim),
    .in_k          (pair_k),
    .in_valid      (pair_valid),
    .in_first      (pair_first),
    .tbl_req       (gain_req),
    .tbl_write     (gain_write),
    .tbl_addr      (gain_addr),
    .tbl_wdata     (gain_wdata),
    .tbl_ack       (gain_ack),
    .tbl_rdata     (gain_rdata),
    .spec_re       (combiner_re),
    .spec_im       (combiner_im),
    .spec_bin      (combiner_bin),
    .spec_sideband (combiner_sideband),
    .spec_valid    (combiner_valid),
    .spec_frame    (combiner_frame)
  );

  // --------------------------------------------------------------------------
  // Tracking and estimator regions
  // --------------------------------------------------------------------------
  logic        est_rd_en;
  logic [6:0]  est_rd_addr;
  logic [63:0] est_rd_data;

  sbs_xspec u_xspec (
    .clk           (clk_tracking),
    .rst_n         (smp_rst_n),
    .in_ire        (pair_ire),
    .in_iim        (pair_iim),
    .in_qre        (pair_qre),
    .in_qim        (pair_qim),
    .in_k          (pair_k),
    .in_valid      (pair_valid),
    .in_first      (pair_first),
    .in_epoch      (pair_epoch),
    .current_epoch (fir_epoch),
    .integrate     (xspec_integrate),
    .int_frames    (reg_int_frames),
    .start         (xspec_start),
    .read_start    (est_start),
    .admitted      (),
    .done          (xspec_done_pulse),
    .bank_done     (),
    .saturated     (xspec_saturated),
    .sat_clear     (sat_clear),
    .est_rd_en     (est_rd_en),
    .est_rd_addr   (est_rd_addr),
    .est_rd_data   (est_rd_data)
  );

  sbs_estimator u_estimator (
    .clk          (clk_estimator),
    .rst_n        (smp_rst_n),
    .start        (est_start),
    .busy         (),
    .rd_en        (est_rd_en),
    .rd_addr      (est_rd_addr),
    .rd_data      (est_rd_data),
    .delay_now    (fir_delay),
    .threshold    (reg_threshold),
    .loop_shift   (reg_loop_shift),
    .window_lower (reg_window_lower),
    .window_upper (reg_window_upper),
    .done         (est_done_pulse),
    .load         (est_load_pulse),
    .new_delay    (est_new_delay),
    .low_weight   (est_low_weight),
    .mean         (est_mean),
    .weight       (est_weight),
    .window_hit   (est_window_pulse)
  );

  // --------------------------------------------------------------------------
  // Spectrum port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_aon or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      spec_re       <= 16'd0;
      spec_im       <= 16'd0;
      spec_bin      <= 7'd0;
      spec_sideband <= 1'b0;
      spec_valid    <= 1'b0;
      spec_frame    <= 1'b0;
    end else begin
      spec_re       <= combiner_re;
      spec_im       <= combiner_im;
      spec_bin      <= combiner_bin;
      spec_sideband <= combiner_sideband;
      spec_valid    <= combiner_valid;
      spec_frame    <= combiner_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Scan ports
  // --------------------------------------------------------------------------
  // Chains are stitched in synthesis, so the outputs stay low in RTL.
  assign scan_out = 8'd0;

endmodule
