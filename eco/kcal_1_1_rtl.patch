diff -ruN a/rtl/estimator.sv b/rtl/estimator.sv
--- a/rtl/estimator.sv	2026-12-23 23:59:31.368860950 +0000
+++ b/rtl/estimator.sv	2026-12-23 23:59:41.232362585 +0000
@@ -29,6 +29,7 @@
   output logic [15:0]  shadow_offset,
   output logic [15:0]  shadow_gain,
   output logic [9:0]   shadow_trim,
+  output logic         shadow_trim_clipped,
   output logic         swap_req,
   output logic [15:0]  status_mean,
   output logic [15:0]  status_mag,
@@ -378,6 +379,7 @@
   logic [15:0]        offset_next;
   logic [15:0]        gain_next;
   logic [9:0]         trim_next;
+  logic               trim_clipped;
   logic               any_step;
 
   always_comb begin
@@ -418,6 +420,8 @@
     end
   end
 
+  assign trim_clipped = (trim_sum[11:9] != 3'b000) && (trim_sum[11:9] != 3'b111);
+
   assign any_step = (offset_up || offset_down) && (step_offset != 8'd0)
                     || (gain_up || gain_down) && (step_gain != 8'd0)
                     || (trim_up || trim_down) && (step_trim != 8'd0);
@@ -429,6 +433,10 @@
   end
 
   always_ff @(posedge clk) begin
+    shadow_trim_clipped <= trim_clipped;
+  end
+
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       shadow_wen <= 1'b0;
       swap_req   <= 1'b0;
diff -ruN a/rtl/fit_unit.sv b/rtl/fit_unit.sv
--- a/rtl/fit_unit.sv	2026-12-23 23:59:31.368929459 +0000
+++ b/rtl/fit_unit.sv	2026-12-23 23:59:41.232041512 +0000
@@ -16,7 +16,8 @@
   output logic [63:0]        res_gain,
   output logic [63:0]        res_phase,
   output logic [63:0]        res_amplitude,
-  output logic [39:0]        res_trim
+  output logic [39:0]        res_trim,
+  output logic [3:0]         res_trim_clipped
 );
 
   // The unknowns q are solved as fractions in 2^-23 of the quotient z/r, which is the fitted
@@ -549,6 +550,10 @@
     return value[9:0];
   endfunction
 
+  function automatic logic clipped_signed10(input logic signed [FW-1:0] value);
+    return (value > FW'(511)) || (value < -FW'(512));
+  endfunction
+
   // WRITE BACK
   logic                 write_q3;
   logic                 write_q2;
@@ -615,6 +620,7 @@
       logic [15:0] res_gain_q;
       logic [15:0] res_phase_q;
       logic [9:0]  res_trim_q;
+      logic        res_trim_clipped_q;
 
       assign reset_load = !rst_n;
 
@@ -729,11 +735,17 @@
         res_trim_q <= clamp_signed10(cell_y >>> 12);
       end
 
+      // Clip flag, clocked with the trim
+      always_ff @(posedge res_trim_clk) begin
+        res_trim_clipped_q <= clipped_signed10(cell_y >>> 12);
+      end
+
       assign res_amplitude[16*l +: 16] = res_amplitude_q;
       assign res_offset[16*l +: 16]    = res_offset_q;
       assign res_gain[16*l +: 16]      = res_gain_q;
       assign res_phase[16*l +: 16]     = res_phase_q;
       assign res_trim[10*l +: 10]      = res_trim_q;
+      assign res_trim_clipped[l]       = res_trim_clipped_q;
     end
   endgenerate
 
diff -ruN a/rtl/kcal.sv b/rtl/kcal.sv
--- a/rtl/kcal.sv	2026-12-23 23:59:31.369035948 +0000
+++ b/rtl/kcal.sv	2026-12-23 23:59:51.855593846 +0000
@@ -166,10 +166,12 @@
   logic [63:0]  cal_offset;
   logic [63:0]  cal_gain;
   logic [39:0]  cal_trim;
+  logic [3:0]   cal_trim_clipped;
   logic [3:0]   est_wen;
   logic [63:0]  est_offset;
   logic [63:0]  est_gain;
   logic [39:0]  est_trim;
+  logic [3:0]   est_trim_clipped;
   logic [3:0]   est_swap_lane;
   logic         tbl_req;
   logic [2:0]   tbl_slot;
@@ -187,6 +189,7 @@
   logic [63:0]  shadow_offset;
   logic [63:0]  shadow_gain;
   logic [39:0]  shadow_trim;
+  logic [3:0]   clipped_trim_write;
   logic [63:0]  active_offset;
   logic [63:0]  active_gain;
   logic [39:0]  active_trim;
@@ -206,11 +209,13 @@
     .cal_offset         (cal_offset),
     .cal_gain           (cal_gain),
     .cal_trim           (cal_trim),
+    .cal_trim_clipped   (cal_trim_clipped),
     .cal_ack            (cal_ack),
     .est_wen            (est_wen),
     .est_offset         (est_offset),
     .est_gain           (est_gain),
     .est_trim           (est_trim),
+    .est_trim_clipped   (est_trim_clipped),
     .host_coef_swap     (host_coef_swap),
     .est_swap_req       (|est_swap_lane),
     .host_table_swap    (host_table_swap),
@@ -232,6 +237,7 @@
     .shadow_offset      (shadow_offset),
     .shadow_gain        (shadow_gain),
     .shadow_trim        (shadow_trim),
+    .clipped_trim_write (clipped_trim_write),
     .active_offset      (active_offset),
     .active_gain        (active_gain),
     .active_trim        (active_trim),
@@ -298,29 +304,30 @@
   logic [63:0] res_amplitude;
 
   sequencer #(.SOLVER_CELLS(SOLVER_CELLS)) u_sequencer (
-    .clk           (core_clk),
-    .rst_n         (rst_n),
-    .scan_en       (scan_en),
-    .cal_start     (cal_start),
-    .settle_cycles (settle_cycles),
-    .phase_inc     (phase_inc),
-    .trim_scale    (trim_scale),
-    .samples       (samples),
-    .sample_valid  (sample_valid),
-    .sample_frame  (sample_frame),
-    .tone_en       (s_tone_en),
-    .busy          (cal_busy),
-    .done          (cal_done),
-    .solve_cycles  (solve_cycles),
-    .res_offset    (res_offset),
-    .res_gain      (res_gain),
-    .res_phase     (res_phase),
-    .res_amplitude (res_amplitude),
-    .cal_wen       (cal_wen),
-    .cal_ack       (cal_ack),
-    .cal_offset    (cal_offset),
-    .cal_gain      (cal_gain),
-    .cal_trim      (cal_trim)
+    .clk              (core_clk),
+    .rst_n            (rst_n),
+    .scan_en          (scan_en),
+    .cal_start        (cal_start),
+    .settle_cycles    (settle_cycles),
+    .phase_inc        (phase_inc),
+    .trim_scale       (trim_scale),
+    .samples          (samples),
+    .sample_valid     (sample_valid),
+    .sample_frame     (sample_frame),
+    .tone_en          (s_tone_en),
+    .busy             (cal_busy),
+    .done             (cal_done),
+    .solve_cycles     (solve_cycles),
+    .res_offset       (res_offset),
+    .res_gain         (res_gain),
+    .res_phase        (res_phase),
+    .res_amplitude    (res_amplitude),
+    .cal_wen          (cal_wen),
+    .cal_ack          (cal_ack),
+    .cal_offset       (cal_offset),
+    .cal_gain         (cal_gain),
+    .cal_trim         (cal_trim),
+    .cal_trim_clipped (cal_trim_clipped)
   );
 
   // BACKGROUND ESTIMATORS
@@ -335,37 +342,38 @@
 
   for (genvar lane = 0; lane < 4; lane++) begin : g_estimator
     estimator #(.LANE(lane)) u_estimator (
-      .clk            (core_clk),
-      .rst_n          (rst_n),
-      .sample_a       (corrected[16*lane+:16]),
-      .sample_a_prev  (corrected[16*((lane+7)%8)+:16]),
-      .sample_a_next  (corrected[16*(lane+1)+:16]),
-      .sample_b       (corrected[16*(lane+4)+:16]),
-      .sample_b_prev  (corrected[16*(lane+3)+:16]),
-      .sample_b_next  (corrected[16*((lane+5)%8)+:16]),
-      .y_valid        (corrected_valid[0]),
-      .y_frame        (corrected_frame[0]),
-      .block_log2     (block_log2),
-      .bg_enable      (bg_enable),
-      .dead_band      (dead_band),
-      .step_offset    (step_offset),
-      .step_gain      (step_gain),
-      .step_trim      (step_trim),
-      .active_offset  (active_offset[16*lane+:16]),
-      .active_gain    (active_gain[16*lane+:16]),
-      .active_trim    (active_trim[10*lane+:10]),
-      .reference_mag  (block_mag[15:0]),
-      .reference_corr (block_corr[16:0]),
-      .block_mag      (block_mag[16*lane+:16]),
-      .block_corr     (block_corr[17*lane+:17]),
-      .shadow_wen     (est_wen[lane]),
-      .shadow_offset  (est_offset[16*lane+:16]),
-      .shadow_gain    (est_gain[16*lane+:16]),
-      .shadow_trim    (est_trim[10*lane+:10]),
-      .swap_req       (est_swap_lane[lane]),
-      .status_mean    (est_mean[16*lane+:16]),
-      .status_mag     (est_mag[16*lane+:16]),
-      .status_corr    (est_corr[16*lane+:16])
+      .clk                 (core_clk),
+      .rst_n               (rst_n),
+      .sample_a            (corrected[16*lane+:16]),
+      .sample_a_prev       (corrected[16*((lane+7)%8)+:16]),
+      .sample_a_next       (corrected[16*(lane+1)+:16]),
+      .sample_b            (corrected[16*(lane+4)+:16]),
+      .sample_b_prev       (corrected[16*(lane+3)+:16]),
+      .sample_b_next       (corrected[16*((lane+5)%8)+:16]),
+      .y_valid             (corrected_valid[0]),
+      .y_frame             (corrected_frame[0]),
+      .block_log2          (block_log2),
+      .bg_enable           (bg_enable),
+      .dead_band           (dead_band),
+      .step_offset         (step_offset),
+      .step_gain           (step_gain),
+      .step_trim           (step_trim),
+      .active_offset       (active_offset[16*lane+:16]),
+      .active_gain         (active_gain[16*lane+:16]),
+      .active_trim         (active_trim[10*lane+:10]),
+      .reference_mag       (block_mag[15:0]),
+      .reference_corr      (block_corr[16:0]),
+      .block_mag           (block_mag[16*lane+:16]),
+      .block_corr          (block_corr[17*lane+:17]),
+      .shadow_wen          (est_wen[lane]),
+      .shadow_offset       (est_offset[16*lane+:16]),
+      .shadow_gain         (est_gain[16*lane+:16]),
+      .shadow_trim         (est_trim[10*lane+:10]),
+      .shadow_trim_clipped (est_trim_clipped[lane]),
+      .swap_req            (est_swap_lane[lane]),
+      .status_mean         (est_mean[16*lane+:16]),
+      .status_mag          (est_mag[16*lane+:16]),
+      .status_corr         (est_corr[16*lane+:16])
     );
   end
 
@@ -445,6 +453,7 @@
     .lane_in_reset      (lane_in_reset),
     .fill_error         (fill_error),
     .hold_timeout       (hold_timeout),
+    .clipped_trim_write (clipped_trim_write),
     .release_fill       (release_fill),
     .solve_cycles       (solve_cycles),
     .shadow_offset      (shadow_offset),
diff -ruN a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv	2026-12-23 23:59:31.369296117 +0000
+++ b/rtl/regfile.sv	2026-12-23 23:59:54.364835481 +0000
@@ -46,6 +46,7 @@
   input  logic [3:0]  lane_in_reset,
   input  logic [3:0]  fill_error,
   input  logic        hold_timeout,
+  input  logic [3:0]  clipped_trim_write,
   input  logic [15:0] release_fill,
   input  logic [31:0] solve_cycles,
   input  logic [63:0] shadow_offset,
@@ -63,7 +64,7 @@
   input  logic [63:0] est_corr
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4B43_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4B43_0101;
 
   localparam logic [6:0] ADDR_ID           = 7'h00;
   localparam logic [6:0] ADDR_CTRL         = 7'h01;
@@ -289,13 +290,13 @@
 
   // EVENTS
   // A lane already in reset when core leaves reset is not an event, so the previous level resets to ones.
-  logic [3:0] lane_reset_prev;
-  logic [9:0] events_q;
-  logic [9:0] events_set;
-  logic [9:0] events_clear;
+  logic [3:0]  lane_reset_prev;
+  logic [13:0] events_q;
+  logic [13:0] events_set;
+  logic [13:0] events_clear;
 
-  assign events_set   = {cal_refused, hold_timeout, fill_error, lane_in_reset & ~lane_reset_prev};
-  assign events_clear = write_events ? acc_wdata[9:0] : 10'd0;
+  assign events_set   = {clipped_trim_write, cal_refused, hold_timeout, fill_error, lane_in_reset & ~lane_reset_prev};
+  assign events_clear = write_events ? acc_wdata[13:0] : 14'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -361,7 +362,7 @@
       ADDR_CTRL[3:0]:         misc_data = {20'd0, block_log2_q, frame_log2_q, 1'b0, auto_realign_q, inl_enable_q,
                                            bg_enable_q};
       ADDR_STATUS[3:0]:       misc_data = status_word;
-      ADDR_EVENTS[3:0]:       misc_data = {22'd0, events_q};
+      ADDR_EVENTS[3:0]:       misc_data = {18'd0, events_q};
       ADDR_SETTLE[3:0]:       misc_data = {16'd0, settle_q};
       ADDR_PHASE_INC[3:0]:    misc_data = {8'd0, phase_inc_q};
       ADDR_TRIM_SCALE[3:0]:   misc_data = {16'd0, trim_scale_q};
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv	2026-12-23 23:59:31.369485672 +0000
+++ b/rtl/sequencer.sv	2026-12-23 23:59:38.319108138 +0000
@@ -24,7 +24,8 @@
   input  logic        cal_ack,
   output logic [63:0] cal_offset,
   output logic [63:0] cal_gain,
-  output logic [39:0] cal_trim
+  output logic [39:0] cal_trim,
+  output logic [3:0]  cal_trim_clipped
 );
 
   localparam int WIDTH = 26;
@@ -68,6 +69,7 @@
   logic                    fit_start_final;
   logic                    fit_done;
   logic [39:0]             res_trim;
+  logic [3:0]              res_trim_clipped;
   logic                    next_row;
 
   // CONTROL
@@ -285,29 +287,31 @@
   fit_unit #(
     .WIDTH (WIDTH)
   ) u_fit (
-    .clk           (clk),
-    .rst_n         (rst_n),
-    .scan_en       (scan_en),
-    .start_lane    (fit_start_lane),
-    .lane          (lane),
-    .start_final   (fit_start_final),
-    .trim_scale    (trim_scale),
-    .r_in          (r_entries),
-    .busy          (),
-    .done          (fit_done),
-    .res_offset    (res_offset),
-    .res_gain      (res_gain),
-    .res_phase     (res_phase),
-    .res_amplitude (res_amplitude),
-    .res_trim      (res_trim)
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .scan_en          (scan_en),
+    .start_lane       (fit_start_lane),
+    .lane             (lane),
+    .start_final      (fit_start_final),
+    .trim_scale       (trim_scale),
+    .r_in             (r_entries),
+    .busy             (),
+    .done             (fit_done),
+    .res_offset       (res_offset),
+    .res_gain         (res_gain),
+    .res_phase        (res_phase),
+    .res_amplitude    (res_amplitude),
+    .res_trim         (res_trim),
+    .res_trim_clipped (res_trim_clipped)
   );
 
   // COEFFICIENT WRITES
   // The four lanes' results go to the shadow set in one write, which swap_ctrl takes once the set is unlocked,
   // together with the swap request. The write is held until then, so a result is never lost. The results
   // stay in the fit registers until the next calibration, so they need no copy here.
-  assign cal_offset = res_offset;
-  assign cal_gain   = res_gain;
-  assign cal_trim   = res_trim;
+  assign cal_offset       = res_offset;
+  assign cal_gain         = res_gain;
+  assign cal_trim         = res_trim;
+  assign cal_trim_clipped = res_trim_clipped;
 
 endmodule
diff -ruN a/rtl/swap_ctrl.sv b/rtl/swap_ctrl.sv
--- a/rtl/swap_ctrl.sv	2026-12-23 23:59:31.369651733 +0000
+++ b/rtl/swap_ctrl.sv	2026-12-24 00:54:28.126569585 +0000
@@ -10,11 +10,13 @@
   input  logic [63:0]  cal_offset,
   input  logic [63:0]  cal_gain,
   input  logic [39:0]  cal_trim,
+  input  logic [3:0]   cal_trim_clipped,
   output logic         cal_ack,
   input  logic [3:0]   est_wen,
   input  logic [63:0]  est_offset,
   input  logic [63:0]  est_gain,
   input  logic [39:0]  est_trim,
+  input  logic [3:0]   est_trim_clipped,
   input  logic         host_coef_swap,
   input  logic         est_swap_req,
   input  logic         host_table_swap,
@@ -36,6 +38,7 @@
   output logic [63:0]  shadow_offset,
   output logic [63:0]  shadow_gain,
   output logic [39:0]  shadow_trim,
+  output logic [3:0]   clipped_trim_write,
   output logic [63:0]  active_offset,
   output logic [63:0]  active_gain,
   output logic [39:0]  active_trim,
@@ -124,6 +127,21 @@
   assign shadow_gain   = shadow_gain_q;
   assign shadow_trim   = shadow_trim_q;
 
+  // CLIPPED TRIM WRITES
+  // Built from the same selects as the shadow trim above, so a write that the host or the lock drops reports
+  // no clip.
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      if (host_hit[lane]) begin
+        clipped_trim_write[lane] = 1'b0;
+      end else if (cal_take) begin
+        clipped_trim_write[lane] = cal_trim_clipped[lane];
+      end else begin
+        clipped_trim_write[lane] = est_hit[lane] && est_trim_clipped[lane];
+      end
+    end
+  end
+
   // COEFFICIENT SWAP
   // The pending flag is kept once per slot, and each copy issues that slot's token, so no net fans out to
   // every slot and register. Slot N's copy also loads lane N's active offset and trim, and slot N+4's loads
