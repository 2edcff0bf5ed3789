// Kolinsky-CAL top: lane capture, deskew, correction, calibration and the register port.
module kcal #(
  parameter int SOLVER_CELLS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         s_lane0_clk,
  input  logic         s_lane1_clk,
  input  logic         s_lane2_clk,
  input  logic         s_lane3_clk,
  input  logic         s_lane0_rst_n,
  input  logic         s_lane1_rst_n,
  input  logic         s_lane2_rst_n,
  input  logic         s_lane3_rst_n,
  input  logic [47:0]  s_lane0_data,
  input  logic [47:0]  s_lane1_data,
  input  logic [47:0]  s_lane2_data,
  input  logic [47:0]  s_lane3_data,
  input  logic         s_lane0_frame,
  input  logic         s_lane1_frame,
  input  logic         s_lane2_frame,
  input  logic         s_lane3_frame,
  output logic [9:0]   s_lane0_trim,
  output logic [9:0]   s_lane1_trim,
  output logic [9:0]   s_lane2_trim,
  output logic [9:0]   s_lane3_trim,
  output logic         s_tone_en,
  output logic [127:0] n_data,
  output logic         n_valid,
  output logic         n_frame,
  input  logic         w_clk,
  input  logic         w_rst_n,
  input  logic         w_req,
  input  logic         w_write,
  input  logic [15:0]  w_addr,
  input  logic [31:0]  w_wdata,
  output logic         w_ack,
  output logic         w_err,
  output logic [31:0]  w_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // LANE PORTS AS ARRAYS
  logic [3:0]       lane_clk;
  logic [3:0]       lane_rst_port;
  logic [3:0][47:0] lane_data;
  logic [3:0]       lane_frame;

  assign lane_clk      = {s_lane3_clk, s_lane2_clk, s_lane1_clk, s_lane0_clk};
  assign lane_rst_port = {s_lane3_rst_n, s_lane2_rst_n, s_lane1_rst_n, s_lane0_rst_n};
  assign lane_data     = {s_lane3_data, s_lane2_data, s_lane1_data, s_lane0_data};
  assign lane_frame    = {s_lane3_frame, s_lane2_frame, s_lane1_frame, s_lane0_frame};

  // RESET SYNCHRONIZERS
  logic       rst_n;
  logic       cfg_rst_n;
  logic [3:0] lane_rst_n;
  logic [3:0] lane_core_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  reset_sync u_cfg_reset (
    .clk         (w_clk),
    .rst_n_async (w_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_rst_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    reset_sync u_lane_reset (
      .clk         (lane_clk[lane]),
      .rst_n_async (lane_rst_port[lane]),
      .test_mode   (test_mode),
      .rst_n       (lane_rst_n[lane])
    );

    // Core takes its copy of the lane reset from the lane's own synchronizer, so core releases the lane only
    // after the lane edges that clear its write pointer, and both edges are synchronous to core.
    sync_2ff u_core_sync (
      .clk (core_clk),
      .d   (lane_rst_n[lane]),
      .q   (lane_core_rst_n[lane])
    );
  end

  // LANE CAPTURE
  logic [1567:0] lane_words;
  logic [15:0]   lane_gray;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_rx
    lane_rx u_lane_rx (
      .lane_clk (lane_clk[lane]),
      .rst_n    (lane_rst_n[lane]),
      .scan_en  (scan_en),
      .data     (lane_data[lane]),
      .frame    (lane_frame[lane]),
      .words    (lane_words[392*lane+:392]),
      .wr_gray  (lane_gray[4*lane+:4])
    );
  end

  // REGISTER CONTROLS
  logic        bg_enable;
  logic        inl_enable;
  logic        auto_realign;
  logic [3:0]  frame_log2;
  logic [3:0]  block_log2;
  logic        cal_start;
  logic        realign;
  logic        host_coef_swap;
  logic        host_table_swap;
  logic [15:0] settle_cycles;
  logic [23:0] phase_inc;
  logic [15:0] trim_scale;
  logic [7:0]  step_offset;
  logic [7:0]  step_gain;
  logic [7:0]  step_trim;
  logic [15:0] dead_band;

  // DESKEW
  logic [95:0] samples;
  logic        sample_valid;
  logic        sample_frame;
  logic        aligned;
  logic [3:0]  lane_in_reset;
  logic [3:0]  fill_error;
  logic        hold_timeout;
  logic [15:0] release_fill;

  deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .lane_rst_n    (lane_core_rst_n),
    .lane_words    (lane_words),
    .lane_gray     (lane_gray),
    .frame_log2    (frame_log2),
    .auto_realign  (auto_realign),
    .realign       (realign),
    .samples       (samples),
    .sample_valid  (sample_valid),
    .sample_frame  (sample_frame),
    .aligned       (aligned),
    .lane_in_reset (lane_in_reset),
    .fill_error    (fill_error),
    .hold_timeout  (hold_timeout),
    .release_fill  (release_fill)
  );

  // SWAP CONTROL
  logic         host_coef_wen;
  logic [1:0]   host_coef_lane;
  logic [1:0]   host_coef_field;
  logic [15:0]  host_coef_wdata;
  logic         cal_wen;
  logic         cal_ack;
  logic [63:0]  cal_offset;
  logic [63:0]  cal_gain;
  logic [39:0]  cal_trim;
  logic [3:0]   cal_trim_clipped;
  logic [3:0]   est_wen;
  logic [63:0]  est_offset;
  logic [63:0]  est_gain;
  logic [39:0]  est_trim;
  logic [3:0]   est_trim_clipped;
  logic [3:0]   est_swap_lane;
  logic         tbl_req;
  logic [2:0]   tbl_slot;
  logic [6:0]   tbl_addr;
  logic [31:0]  tbl_data;
  logic         tbl_ack;
  logic [7:0]   coef_commit;
  logic [127:0] commit_offset;
  logic [127:0] commit_gain;
  logic [7:0]   table_flip;
  logic [7:0]   tbl_wen;
  logic [6:0]   tbl_waddr;
  logic [31:0]  tbl_wdata;
  logic         tbl_whalf;
  logic [63:0]  shadow_offset;
  logic [63:0]  shadow_gain;
  logic [39:0]  shadow_trim;
  logic [3:0]   clipped_trim_write;
  logic [63:0]  active_offset;
  logic [63:0]  active_gain;
  logic [39:0]  active_trim;
  logic [39:0]  trim_out;
  logic         coef_swap_pending;
  logic         table_swap_pending;
  logic         table_half;

  swap_ctrl u_swap_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .host_coef_wen      (host_coef_wen),
    .host_coef_lane     (host_coef_lane),
    .host_coef_field    (host_coef_field),
    .host_coef_wdata    (host_coef_wdata),
    .cal_wen            (cal_wen),
    .cal_offset         (cal_offset),
    .cal_gain           (cal_gain),
    .cal_trim           (cal_trim),
    .cal_trim_clipped   (cal_trim_clipped),
    .cal_ack            (cal_ack),
    .est_wen            (est_wen),
    .est_offset         (est_offset),
    .est_gain           (est_gain),
    .est_trim           (est_trim),
    .est_trim_clipped   (est_trim_clipped),
    .host_coef_swap     (host_coef_swap),
    .est_swap_req       (|est_swap_lane),
    .host_table_swap    (host_table_swap),
    .tbl_req            (tbl_req),
    .tbl_slot           (tbl_slot),
    .tbl_addr           (tbl_addr),
    .tbl_data           (tbl_data),
    .tbl_ack            (tbl_ack),
    .frame_in           (sample_frame),
    .valid_in           (sample_valid),
    .coef_commit        (coef_commit),
    .commit_offset      (commit_offset),
    .commit_gain        (commit_gain),
    .table_flip         (table_flip),
    .tbl_wen            (tbl_wen),
    .tbl_waddr          (tbl_waddr),
    .tbl_wdata          (tbl_wdata),
    .tbl_whalf          (tbl_whalf),
    .shadow_offset      (shadow_offset),
    .shadow_gain        (shadow_gain),
    .shadow_trim        (shadow_trim),
    .clipped_trim_write (clipped_trim_write),
    .active_offset      (active_offset),
    .active_gain        (active_gain),
    .active_trim        (active_trim),
    .trim_out           (trim_out),
    .coef_swap_pending  (coef_swap_pending),
    .table_swap_pending (table_swap_pending),
    .table_half         (table_half)
  );

  assign s_lane0_trim = trim_out[9:0];
  assign s_lane1_trim = trim_out[19:10];
  assign s_lane2_trim = trim_out[29:20];
  assign s_lane3_trim = trim_out[39:30];

  // CORRECTION SLOTS
  // Lane N feeds slots N and N+4. Every slot carries its own valid and frame, and slot 0's copy is used.
  logic [127:0] corrected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   corrected_valid;
  logic [7:0]   corrected_frame;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    slot_correct #(.SLOT(slot)) u_slot_correct (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .x             (samples[12*slot+:12]),
      .x_valid       (sample_valid),
      .x_frame       (sample_frame),
      .coef_commit   (coef_commit[slot]),
      .commit_offset (commit_offset[16*slot+:16]),
      .commit_gain   (commit_gain[16*slot+:16]),
      .table_flip    (table_flip[slot]),
      .inl_enable    (inl_enable),
      .tbl_wen       (tbl_wen[slot]),
      .tbl_waddr     (tbl_waddr),
      .tbl_wdata     (tbl_wdata),
      .tbl_whalf     (tbl_whalf),
      .y             (corrected[16*slot+:16]),
      .y_valid       (corrected_valid[slot]),
      .y_frame       (corrected_frame[slot])
    );
  end

  // OUTPUT REGISTERS
  out_stage u_out_stage (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .y       (corrected),
    .y_valid (corrected_valid[0]),
    .y_frame (corrected_frame[0]),
    .n_data  (n_data),
    .n_valid (n_valid),
    .n_frame (n_frame)
  );

  // CALIBRATION SEQUENCER
  logic        cal_busy;
  logic        cal_done;
  logic [31:0] solve_cycles;
  logic [63:0] res_offset;
  logic [63:0] res_gain;
  logic [63:0] res_phase;
  logic [63:0] res_amplitude;

  sequencer #(.SOLVER_CELLS(SOLVER_CELLS)) u_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cal_start        (cal_start),
    .settle_cycles    (settle_cycles),
    .phase_inc        (phase_inc),
    .trim_scale       (trim_scale),
    .samples          (samples),
    .sample_valid     (sample_valid),
    .sample_frame     (sample_frame),
    .tone_en          (s_tone_en),
    .busy             (cal_busy),
    .done             (cal_done),
    .solve_cycles     (solve_cycles),
    .res_offset       (res_offset),
    .res_gain         (res_gain),
    .res_phase        (res_phase),
    .res_amplitude    (res_amplitude),
    .cal_wen          (cal_wen),
    .cal_ack          (cal_ack),
    .cal_offset       (cal_offset),
    .cal_gain         (cal_gain),
    .cal_trim         (cal_trim),
    .cal_trim_clipped (cal_trim_clipped)
  );

  // BACKGROUND ESTIMATORS
  // The four run in lockstep, and lane 0's block results are the reference for the gain and trim of the others.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] block_mag;
  logic [67:0] block_corr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] est_mean;
  logic [63:0] est_mag;
  logic [63:0] est_corr;

  for (genvar lane = 0; lane < 4; lane++) begin : g_estimator
    estimator #(.LANE(lane)) u_estimator (
      .clk                 (core_clk),
      .rst_n               (rst_n),
      .sample_a            (corrected[16*lane+:16]),
      .sample_a_prev       (corrected[16*((lane+7)%8)+:16]),
      .sample_a_next       (corrected[16*(lane+1)+:16]),
      .sample_b            (corrected[16*(lane+4)+:16]),
      .sample_b_prev       (corrected[16*(lane+3)+:16]),
      .sample_b_next       (corrected[16*((lane+5)%8)+:16]),
      .y_valid             (corrected_valid[0]),
      .y_frame             (corrected_frame[0]),
      .block_log2          (block_log2),
      .bg_enable           (bg_enable),
      .dead_band           (dead_band),
      .step_offset         (step_offset),
      .step_gain           (step_gain),
      .step_trim           (step_trim),
      .active_offset       (active_offset[16*lane+:16]),
      .active_gain         (active_gain[16*lane+:16]),
      .active_trim         (active_trim[10*lane+:10]),
      .reference_mag       (block_mag[15:0]),
      .reference_corr      (block_corr[16:0]),
      .block_mag           (block_mag[16*lane+:16]),
      .block_corr          (block_corr[17*lane+:17]),
      .shadow_wen          (est_wen[lane]),
      .shadow_offset       (est_offset[16*lane+:16]),
      .shadow_gain         (est_gain[16*lane+:16]),
      .shadow_trim         (est_trim[10*lane+:10]),
      .shadow_trim_clipped (est_trim_clipped[lane]),
      .swap_req            (est_swap_lane[lane]),
      .status_mean         (est_mean[16*lane+:16]),
      .status_mag          (est_mag[16*lane+:16]),
      .status_corr         (est_corr[16*lane+:16])
    );
  end

  // REGISTER PORT
  logic        acc_start;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic        acc_err;
  logic [31:0] acc_rdata;

  cfg_port u_cfg_port (
    .cfg_clk   (w_clk),
    .cfg_rst_n (cfg_rst_n),
    .req       (w_req),
    .write     (w_write),
    .addr      (w_addr),
    .wdata     (w_wdata),
    .ack       (w_ack),
    .err       (w_err),
    .rdata     (w_rdata),
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .acc_start (acc_start),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_err   (acc_err),
    .acc_rdata (acc_rdata)
  );

  regfile #(.SOLVER_CELLS(SOLVER_CELLS)) u_regfile (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .acc_start          (acc_start),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_err            (acc_err),
    .acc_rdata          (acc_rdata),
    .bg_enable          (bg_enable),
    .inl_enable         (inl_enable),
    .auto_realign       (auto_realign),
    .frame_log2         (frame_log2),
    .block_log2         (block_log2),
    .cal_start          (cal_start),
    .realign            (realign),
    .coef_swap          (host_coef_swap),
    .table_swap         (host_table_swap),
    .settle_cycles      (settle_cycles),
    .phase_inc          (phase_inc),
    .trim_scale         (trim_scale),
    .step_offset        (step_offset),
    .step_gain          (step_gain),
    .step_trim          (step_trim),
    .dead_band          (dead_band),
    .host_coef_wen      (host_coef_wen),
    .host_coef_lane     (host_coef_lane),
    .host_coef_field    (host_coef_field),
    .host_coef_wdata    (host_coef_wdata),
    .tbl_req            (tbl_req),
    .tbl_slot           (tbl_slot),
    .tbl_addr           (tbl_addr),
    .tbl_data           (tbl_data),
    .tbl_ack            (tbl_ack),
    .aligned            (aligned),
    .cal_busy           (cal_busy),
    .cal_done           (cal_done),
    .coef_swap_pending  (coef_swap_pending),
    .table_swap_pending (table_swap_pending),
    .table_half         (table_half),
    .lane_in_reset      (lane_in_reset),
    .fill_error         (fill_error),
    .hold_timeout       (hold_timeout),
    .clipped_trim_write (clipped_trim_write),
    .release_fill       (release_fill),
    .solve_cycles       (solve_cycles),
    .shadow_offset      (shadow_offset),
    .shadow_gain        (shadow_gain),
    .shadow_trim        (shadow_trim),
    .active_offset      (active_offset),
    .active_gain        (active_gain),
    .active_trim        (active_trim),
    .res_offset         (res_offset),
    .res_gain           (res_gain),
    .res_phase          (res_phase),
    .res_amplitude      (res_amplitude),
    .est_mean           (est_mean),
    .est_mag            (est_mag),
    .est_corr           (est_corr)
  );

  // SCAN
  // Chains are stitched after placement, so the RTL leaves the scan pins open.
  assign scan_out = 16'd0;

endmodule
