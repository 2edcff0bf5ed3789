--- a/tb/kcal_tb.sv	2026-12-24 00:02:42.199414636 +0000
+++ b/tb/kcal_tb.sv	2026-12-24 01:39:56.131062261 +0000
@@ -20,6 +20,8 @@
   localparam int  CORRECTION_SAMPLES = 512;
   localparam int  CORRECTION_TABLE   = 16;
   localparam int  CORRECTION_DATA    = 1040;
+  localparam logic [31:0] ID_VALUE   = 32'h4B430101;  // release 1.1
+  localparam logic [31:0] CLIP_BITS  = 32'h00003C00;  // EVENTS[13:10], trim clipped in lane N's shadow set
 
   // REGISTER ADDRESSES
   localparam logic [15:0] A_ID           = 16'h0000;
@@ -554,6 +556,93 @@
     cfg_ack_q <= w_ack;
   end
 
+  // TRIM CLIP EVENTS
+
+  // The EVENTS bit that a trim write of this raw value sets, where sat10 changes it.
+  function automatic logic [31:0] clip_bit(input int lane, input longint raw);
+    if (raw > 511 || raw < -512) return 32'h1 << (10 + lane);
+    return 32'h0;
+  endfunction
+
+  task automatic expect_clips(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    reg_read(A_EVENTS, data);
+    if ((data & CLIP_BITS) !== expected)
+      fail($sformatf("%s: EVENTS 0x%08h, trim clip bits [13:10] expected %04b", what, data, expected[13:10]));
+  endtask
+
+  // Writing 0 changes nothing, and each bit of the mask clears alone while the others stay set.
+  task automatic clear_clips(input logic [31:0] bits, input logic [31:0] mask, input string what, output logic [31:0] left);
+    int first;
+    int lane;
+    left = bits & CLIP_BITS;
+    reg_write(A_EVENTS, 32'h0);
+    expect_clips(left, {what, ", after writing 0 to EVENTS"});
+    first = int'($urandom_range(3));
+    for (int i = 0; i < 4; i++) begin
+      lane = (first + i) % 4;
+      if (left[10 + lane] && mask[10 + lane]) begin
+        reg_write(A_EVENTS, 32'h1 << (10 + lane));
+        left[10 + lane] = 1'b0;
+        expect_clips(left, $sformatf("%s, after W1C of bit %0d", what, 10 + lane));
+      end
+    end
+  endtask
+
+
+  // Core edge, counted as core_cycle counts, on which a request raised at the w_clk edge at time t is taken.
+  // That is the next w_clk edge, and no w_clk edge meets a core edge within 0.2 ns.
+  function automatic longint take_edge(input real t);
+    return core_cycle + longint'($floor((t + CFG_PERIOD - core_rise_time) / core_period));
+  endfunction
+
+  // One access raised at the w_clk edge whose take edge plus shift comes nearest to goal, after an idle
+  // gap, so that the cfg half takes it on the next edge. A read samples the register after edge take + 3
+  // and a write takes effect on edge take + 5 (edges e + 1 and e + 3 of the handshake).
+  task automatic timed_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input longint goal,
+                              input int shift, output longint take, output logic [31:0] rdata, output logic err);
+    real    now;
+    longint best;
+    longint candidate;
+    int     wait_edges;
+    int     count;
+    @(posedge w_clk);
+    while ($realtime < last_access_end + 3.0 * CFG_PERIOD) @(posedge w_clk);
+    now = $realtime;
+    wait_edges = 0;
+    best = take_edge(now) + shift;
+    for (int j = 1; j < 48; j++) begin
+      candidate = take_edge(now + real'(j) * CFG_PERIOD) + shift;
+      if ((candidate > goal ? candidate - goal : goal - candidate) < (best > goal ? best - goal : goal - best)) begin
+        best = candidate;
+        wait_edges = j;
+      end
+    end
+    repeat (wait_edges) @(posedge w_clk);
+    candidate = take_edge($realtime);
+    w_addr  <= addr;
+    w_write <= write;
+    w_wdata <= wdata;
+    w_req   <= 1'b1;
+    @(posedge w_clk);
+    take = core_cycle;
+    if (take != candidate) fail($sformatf("timed access: taken after core edge %0d, the bench counted %0d", take, candidate));
+    count = 0;
+    while (w_ack !== 1'b1) begin
+      @(posedge w_clk);
+      count++;
+      if (count > 4000) begin
+        fail($sformatf("no w_ack for the timed access of 0x%04h", addr));
+        finish_bench();
+      end
+    end
+    if (count < 3 || count > 4)
+      fail($sformatf("timed access of 0x%04h: w_ack rose %0d w_clk edges after the take, expected 3 or 4", addr, count));
+    err = w_err;
+    rdata = w_rdata;
+    finish_access("timed access");
+  endtask
+
   // COEFFICIENT SETS
 
   task automatic sets_reset();
@@ -1631,7 +1720,7 @@
     #(CFG_PERIOD - 0.5);
     core_rst_n = 1'b1;
     reg_access(1'b0, A_ID, 32'h0, data, err);
-    if (err !== 1'b0 || data !== 32'h4B430100) fail($sformatf("ID read right after core reset gave 0x%08h err %b", data, err));
+    if (err !== 1'b0 || data !== ID_VALUE) fail($sformatf("ID read right after core reset gave 0x%08h err %b", data, err));
     reg_expect(A_CTRL, 32'h00000A40, 32'hFFFFFFFF, "CTRL after the second core reset");
     for (int l = 0; l < 4; l++) begin
       reg_expect(A_ACTIVE + 16'(4 * l + 1), 32'd16384, 32'hFFFFFFFF, "ACTIVE_GAIN after core reset");
@@ -1708,7 +1797,7 @@
       #(CFG_PERIOD - 0.6);
       w_rst_n = 1'b1;
       reg_access(1'b0, A_ID, 32'h0, data, err);
-      if (err !== 1'b0 || data !== 32'h4B430100) fail($sformatf("ID read right after cfg reset (phase %0d) gave 0x%08h err %b", phase, data, err));
+      if (err !== 1'b0 || data !== ID_VALUE) fail($sformatf("ID read right after cfg reset (phase %0d) gave 0x%08h err %b", phase, data, err));
       reg_read(A_SETTLE, data);
       if (data !== old_value && data !== value) fail($sformatf("SETTLE after an aborted write is 0x%08h, neither 0x%08h nor 0x%08h", data, old_value, value));
       reg_write(A_SETTLE, 32'd256);
@@ -1877,7 +1966,7 @@
         finish_bench();
       end
     end while (w_ack !== 1'b1);
-    if (w_rdata !== 32'h4B430100 || w_err !== 1'b0) fail($sformatf("ID read at the cfg reset release gave 0x%08h err %b", w_rdata, w_err));
+    if (w_rdata !== ID_VALUE || w_err !== 1'b0) fail($sformatf("ID read at the cfg reset release gave 0x%08h err %b", w_rdata, w_err));
     finish_access("ID read at the cfg reset release");
   endtask
 
@@ -1905,7 +1994,7 @@
     mode = MODE_OFF;
 
     // reset values
-    reg_expect(A_ID, 32'h4B430100, 32'hFFFFFFFF, "ID");
+    reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
     reg_expect(A_CTRL, 32'h00000A40, 32'hFFFFFFFF, "CTRL reset");
     reg_expect(A_STATUS, 32'h00000001, 32'hFFFFFFFF, "STATUS after power-up");
     reg_expect(A_EVENTS, 32'h0, 32'hFFFFFEFF, "EVENTS after power-up");
@@ -1992,7 +2081,7 @@
     ro_addr[8] = A_EST + 16'h1;
     ro_addr[9] = A_EST + 16'hE;
     for (int i = 0; i < 10; i++) expect_error(1'b1, ro_addr[i], "write to a read-only register");
-    reg_expect(A_ID, 32'h4B430100, 32'hFFFFFFFF, "ID after write attempts");
+    reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID after write attempts");
     reg_expect(A_SOLVER_CELLS, 32'(EXPECTED_SOLVER_CELLS), 32'hFFFFFFFF, "SOLVER_CELLS after write attempts");
     reg_expect(A_ACTIVE, 32'd0, 32'hFFFFFFFF, "ACTIVE_OFFSET after write attempt");
     reg_expect(A_ACTIVE + 16'h5, 32'd16384, 32'hFFFFFFFF, "ACTIVE_GAIN after write attempt");
@@ -2015,6 +2104,9 @@
     for (int i = 0; i < 12; i++) reg_expect(rw_addr[i], rw_value[i] & rw_mask[i], 32'hFFFFFFFF, "after unmapped writes");
     reg_expect(A_CTRL, 32'h00000A40, 32'hFFFFFFFF, "CTRL after unmapped writes");
 
+    // host trims at the ends of the range and beyond it are stored as written, committed, and clip nothing
+    host_trim_extremes();
+
     // table: writes complete, reads fail
     reg_access(1'b1, A_TABLE + 16'h005, 32'h12345678, data, err);
     if (err !== 1'b0) fail("table write answered w_err");
@@ -2038,10 +2130,32 @@
     reg_expect(A_EVENTS, 32'h208, 32'h20F, "EVENTS after W1C of bit 1");
     reg_write(A_EVENTS, 32'h208);
     reg_expect(A_EVENTS, 32'h0, 32'h20F, "EVENTS after W1C of the rest");
+    expect_clips(32'h0, "lane resets and cal_start");
     wait_valid(2000, "after the lane resets");
     held_table_write_reset();
   endtask
 
+  task automatic host_trim_extremes();
+    logic [31:0] value [6];
+    value = '{32'h000001FF, 32'h00000200, 32'hFFFFFFFF, 32'h7FFFFFFF, 32'h80000000, 32'h000003FE};
+    for (int i = 0; i < 6; i++) begin
+      for (int l = 0; l < 4; l++) begin
+        reg_write(A_SHADOW + 16'(4 * l + 2), value[(i + l) % 6]);
+        reg_expect(A_SHADOW + 16'(4 * l + 2), value[(i + l) % 6] & 32'h3FF, 32'hFFFFFFFF, "SHADOW_TRIM written by the host");
+      end
+      expect_clips(32'h0, $sformatf("host SHADOW_TRIM writes of 0x%08h and others", value[i]));
+    end
+    // the earlier writes left random offsets and gains in the shadow set, which go back to their reset values
+    for (int l = 0; l < 4; l++) write_shadow(l, 0, 16384, (l % 2 == 0) ? 511 : -512);
+    coef_swap();
+    wait_status_clear(32'h8, 50, "swap of the host trims");
+    for (int l = 0; l < 4; l++) begin
+      reg_expect(A_ACTIVE + 16'(4 * l + 2), 32'(shadow_trim[l] & 10'h3FF), 32'hFFFFFFFF, "ACTIVE_TRIM of a host trim");
+      if (sext10(lane_trim[l]) != shadow_trim[l]) fail($sformatf("s_lane%0d_trim is %0d after the swap of host trim %0d", l, sext10(lane_trim[l]), shadow_trim[l]));
+    end
+    expect_clips(32'h0, "commit of host trims at the ends of the range");
+  endtask
+
   // A table write held by a pending table swap, then a cfg reset and a read of ID right after it. No
   // boundary passes while lane 0 is in reset, so the swap stays pending and the write stays held.
   task automatic held_table_write_reset();
@@ -2110,7 +2224,7 @@
         finish_access("ID read after the cfg reset");
       end
     join
-    if (data !== 32'h4B430100 || err !== 1'b0) fail($sformatf("ID read after a cfg reset during a held table write gave 0x%08h err %b", data, err));
+    if (data !== ID_VALUE || err !== 1'b0) fail($sformatf("ID read after a cfg reset during a held table write gave 0x%08h err %b", data, err));
     wait_valid(2000, "after the held table write");
     wait_status_clear(32'h10, 50, "table swap with the held write");
     reg_expect(A_STATUS, 32'h0, 32'h20, "table half after the swap with the held write");
@@ -2719,6 +2833,7 @@
     if (decode_commits == commits) fail("no commit after background updates were enabled again with a 20 LSB offset error");
 
     estimator_levels();
+    background_clips();
   endtask
 
   // Constant lane levels with offset 0 and gain 1.0 give y = 16x, so every term of a block is the same and the
@@ -2761,6 +2876,360 @@
     $display("background: estimator registers checked at two sets of constant lane levels");
   endtask
 
+  // BACKGROUND TRIM CLIPS
+
+  // A timed W1C of the clip bits or read of EVENTS.
+  task automatic timed_events(input bit write, input longint goal, input int shift, output longint take, output logic [31:0] data);
+    logic err;
+    timed_access(write, A_EVENTS, write ? CLIP_BITS : 32'h0, goal, shift, take, data, err);
+    if (err !== 1'b0) fail($sformatf("timed %s of EVENTS answered w_err=%b", write ? "W1C" : "read", err));
+  endtask
+
+  // Trim step direction of a lane at constant levels, by the estimator rule with y = 16 x: corr_L =
+  // sign(y_L) (y_L+1 - y_L-1), and lanes 1 to 3 step against their excess over lane 0.
+  function automatic int level_direction(input int levels [4], input int lane, input int dead);
+    int y [4];
+    int corr [4];
+    int excess;
+    if (lane == 0) return 0;
+    for (int l = 0; l < 4; l++) y[l] = 16 * levels[l];
+    for (int l = 0; l < 4; l++) corr[l] = ((y[l] > 0) ? 1 : (y[l] < 0) ? -1 : 0) * (y[(l + 1) % 4] - y[(l + 3) % 4]);
+    excess = corr[lane] - corr[0];
+    if (excess < -dead) return 1;
+    if (excess > dead) return -1;
+    return 0;
+  endfunction
+
+  // Host trims and constant levels for two blocks, then exactly one background decision: the step is seen on
+  // the trim pins, and background updates are off again before the next block ends.
+  task automatic clip_round(input int round, input int levels [4], input int start [4], input int step, input int dead,
+                            input int block_log2, input logic [31:0] kept, output logic [31:0] clips);
+    int direction [4];
+    int expected [4];
+    longint settled;
+    bit moved;
+    int count;
+    for (int l = 0; l < 4; l++) inject_offset[l] = real'(levels[l]);
+    settled = core_cycle + (64'd2 << (block_log2 - 1)) + 64;
+    for (int l = 0; l < 4; l++) write_shadow(l, 0, 16384, start[l]);
+    coef_swap();
+    wait_status_clear(32'h8, 50, "host trims of a clip round");
+    expect_clips(kept, $sformatf("clip round %0d, host trims %0d %0d %0d %0d committed", round, start[0], start[1], start[2], start[3]));
+    clips = kept;
+    for (int l = 0; l < 4; l++) begin
+      direction[l] = level_direction(levels, l, dead);
+      expected[l] = sat10(longint'(start[l] + direction[l] * step));
+      clips = clips | clip_bit(l, longint'(start[l] + direction[l] * step));
+      if (sext10(lane_trim[l]) != start[l]) fail($sformatf("clip round %0d: s_lane%0d_trim is %0d, host trim %0d", round, l, sext10(lane_trim[l]), start[l]));
+    end
+    while (core_cycle < settled) @(posedge core_clk);
+
+    write_ctrl(1'b1, 1'b0, 1'b0, 4, block_log2);
+    moved = 1'b0;
+    count = 0;
+    while (!moved && count < (3 << (block_log2 - 1))) begin
+      @(posedge core_clk);
+      count++;
+      for (int l = 0; l < 4; l++) if (sext10(lane_trim[l]) != start[l]) moved = 1'b1;
+    end
+    reg_write(A_CTRL, (32'(block_log2) << 8) | (32'd4 << 4));
+    lane0_hold_end();
+    if (!moved) fail($sformatf("clip round %0d: no background step reached the trim pins", round));
+    wait_frames(2);
+
+    for (int l = 0; l < 4; l++) begin
+      if (sext10(lane_trim[l]) != expected[l])
+        fail($sformatf("clip round %0d: s_lane%0d_trim is %0d after one step of %0d from %0d, expected %0d", round, l,
+                       sext10(lane_trim[l]), direction[l] * step, start[l], expected[l]));
+      reg_expect(A_SHADOW + 16'(4 * l + 2), 32'(expected[l] & 10'h3FF), 32'hFFFFFFFF, $sformatf("clip round %0d SHADOW_TRIM %0d", round, l));
+      reg_expect(A_ACTIVE + 16'(4 * l + 2), 32'(expected[l] & 10'h3FF), 32'hFFFFFFFF, $sformatf("clip round %0d ACTIVE_TRIM %0d", round, l));
+      shadow_trim[l] = expected[l];
+    end
+    expect_clips(clips, $sformatf("clip round %0d, trims %0d %0d %0d %0d stepped by %0d %0d %0d %0d", round, start[0], start[1],
+                                  start[2], start[3], direction[0] * step, direction[1] * step, direction[2] * step, direction[3] * step));
+    $display("background: clip round %0d, trims %0d %0d %0d %0d to %0d %0d %0d %0d, clip bits %04b", round, start[0], start[1],
+             start[2], start[3], expected[0], expected[1], expected[2], expected[3], clips[13:10]);
+  endtask
+
+  // Each lane 1 to 3 steps to both ends of the range, once exactly onto the end (no clip) and once beyond it.
+  // Lane 0 never steps its trim, so it sits at the ends without a clip. Between rounds some bits are cleared
+  // and the others must stay set through the next round. In round 3 lane 3 writes 511 without a clip and
+  // keeps its bit from round 2, and in round 5 lane 2 sits at 511 with a zero step.
+  task automatic background_clips();
+    int levels [5][4];
+    int start [5][4];
+    logic [31:0] cleared [5];
+    logic [31:0] clips;
+    int dead;
+    int step;
+    int block_log2;
+    dead = 64;
+    step = 255;
+    block_log2 = 9;
+    levels = '{'{-10, 5, -100, -25}, '{-10, -25, -100, 5}, '{-10, 5, -100, -25}, '{-10, -25, -100, 5}, '{-100, -100, -90, -100}};
+    start = '{'{511, 257, -257, 511}, '{-512, -258, 256, -512}, '{0, 256, -258, 256}, '{0, -257, 257, -257}, '{-512, 511, 511, -300}};
+    cleared = '{32'h2000, 32'h0800, CLIP_BITS, CLIP_BITS, CLIP_BITS};
+    mode = MODE_OFF;
+    reg_write(A_BG_STEP, 32'(step) << 16);
+    reg_write(A_BG_DEAD, 32'(dead));
+    write_ctrl(1'b0, 1'b0, 1'b0, 4, block_log2);
+    reg_write(A_EVENTS, CLIP_BITS);
+    expect_clips(32'h0, "before the background clip rounds");
+    clips = 32'h0;
+    for (int round = 0; round < 5; round++) begin
+      clip_round(round + 1, levels[round], start[round], step, dead, block_log2, clips, clips);
+      clear_clips(clips, cleared[round], $sformatf("clip round %0d", round + 1), clips);
+    end
+    clip_race(block_log2);
+  endtask
+
+  // Block ends that meet a pending swap are dropped whole, so lanes at the ends of the range clip nothing then.
+  // In frames of 1024 words the first block end of a frame locks the shadow set for about 2000 core cycles,
+  // and the next block ends are dropped until the boundary. No boundary may pass during a check.
+  longint frame_marks = 0;
+  always @(posedge core_clk) if (n_valid === 1'b1 && n_frame === 1'b1) frame_marks++;
+
+  task automatic clip_lock_drop(input int block_log2);
+    logic [31:0] data;
+    logic [31:0] events;
+    logic [31:0] locked_before;
+    longint marks;
+    longint start;
+    write_ctrl(1'b0, 1'b0, 1'b0, 4, block_log2);
+    frame_log2 = 10;
+    write_ctrl(1'b0, 1'b0, 1'b0, 10, block_log2);
+    restart_lanes();
+    wait_core(40);
+    command(CMD_REALIGN);
+    wait_core(20);
+    wait_valid(12000, "realign with 1024-word frames");
+    write_ctrl(1'b1, 1'b0, 1'b0, 10, block_log2);
+    for (int round = 0; round < 2; round++) begin
+      marks = frame_marks;
+      while (frame_marks == marks) @(posedge core_clk);
+      marks = frame_marks;
+      start = core_cycle;
+      wait_core(300);
+      reg_read(A_STATUS, locked_before);
+      reg_write(A_EVENTS, CLIP_BITS);
+      wait_core(300);
+      reg_read(A_EVENTS, events);
+      reg_read(A_STATUS, data);
+      if (frame_marks != marks || core_cycle > start + 2000) begin
+        fail($sformatf("clip lock round %0d: a frame boundary passed during the check", round));
+        continue;
+      end
+      // the lock read before the clear and after the EVENTS read, with no boundary between, held throughout
+      if (locked_before[3] !== 1'b1 || data[3] !== 1'b1)
+        fail($sformatf("clip lock round %0d: STATUS 0x%08h and 0x%08h, no swap pending after block ends that clip", round, locked_before, data));
+      if ((events & CLIP_BITS) != 0)
+        fail($sformatf("clip lock round %0d: EVENTS 0x%08h, block ends during a pending swap set trim clip bits", round, events));
+      while (frame_marks == marks) @(posedge core_clk);
+      wait_core(300);
+      expect_clips(32'h3800, $sformatf("clip lock round %0d, first block ends after the commit", round));
+    end
+    $display("clip race: block ends during a pending swap set no clip bit");
+  endtask
+
+  // Start of the next clip of a lane after the given edge, with its edge range moved along by whole blocks.
+  task automatic next_clip(inout longint low [4], inout longint high [4], input int lane, input longint after,
+                           input longint period);
+    while (low[lane] <= after) begin
+      for (int l = 1; l < 4; l++) begin
+        low[l] += period;
+        high[l] += period;
+      end
+    end
+  endtask
+
+  // W1C writes that meet a clip. Lanes 1 to 3 sit at the end of the range that they step towards, so every
+  // block end clips all three. Reads find each lane's clip edge first, and W1C writes then land just before,
+  // on and just after it. The bits are judged per lane against that lane's own edge.
+  task automatic clip_race(input int block_log2);
+    longint period;
+    longint low [4];
+    longint high [4];
+    longint goal [3];
+    longint edges [3];   // effect edge of the W1C and of the host write, sample edge of the read
+    bit     step_on [3];
+    logic [31:0] data;
+    logic err;
+    logic host_err;
+    longint take;
+    bit placed [4][3];
+    bit expected;
+    int phase;
+    int trials;
+    int lane;
+    int offset;
+    int reads;
+    bit open;
+    string name [4];
+    name = '{"rough search", "edge search", "W1C", "host write"};
+    period = 64'd1 << (block_log2 - 1);
+    for (int l = 0; l < 4; l++) inject_offset[l] = real'(l == 1 ? 5 : l == 2 ? -100 : l == 3 ? -25 : -10);
+    for (int l = 0; l < 4; l++) write_shadow(l, 0, 16384, (l == 0) ? 0 : (l == 2) ? -512 : 511);
+    coef_swap();
+    wait_status_clear(32'h8, 50, "trims at the ends before the clip race");
+    wait_core(2 * int'(period) + 64);
+    write_ctrl(1'b1, 1'b0, 1'b0, 4, block_log2);
+
+    // Phases: a clear and reads back to back until every lane has shown its clip, then one clear and one read
+    // a block placed inside each lane's edge range until it is one edge, then W1C writes one edge before, on
+    // and after each lane's clip, then host SHADOW_OFFSET writes there. Each access is timed by its take edge.
+    phase = 0;
+    trials = 0;
+    reads = 0;
+    lane = 1;
+    offset = -1;
+    for (int l = 0; l < 4; l++)
+      for (int d = 0; d < 3; d++) placed[l][d] = (l == 0);
+    while (phase < 4) begin
+      if (phase == 1 && low[lane] == high[lane]) begin
+        lane++;
+        if (lane > 3) begin
+          $display("clip race: clip edges of lanes 1 to 3 at %0d %0d %0d modulo %0d, found with %0d reads", low[1] % period,
+                   low[2] % period, low[3] % period, period, reads);
+          phase = 2;
+          lane = 1;
+          trials = 0;
+        end
+        continue;
+      end
+      if (phase >= 2 && placed[lane][offset + 1]) begin
+        offset++;
+        if (offset > 1) begin
+          offset = -1;
+          lane++;
+        end
+        if (lane > 3) begin
+          $display("clip race: %0d %s accesses placed around the clip edges", trials, name[phase]);
+          phase++;
+          lane = 1;
+          offset = -1;
+          trials = 0;
+          // the host write drops the estimator write of its own lane, checked on every edge for lane 1 and on
+          // the clip edge for lanes 2 and 3
+          for (int l = 0; l < 4; l++)
+            for (int d = 0; d < 3; d++) placed[l][d] = (l == 0) || (l > 1 && d != 1);
+        end
+        continue;
+      end
+      trials++;
+      if (trials > 60) begin
+        fail($sformatf("clip race: %s of lane %0d, offset %0d, not done after 60 tries", name[phase], lane, offset));
+        break;
+      end
+
+      step_on = '{1'b1, 1'b0, 1'b1};
+      goal = '{0, 0, 0};
+      case (phase)
+        0: step_on[0] = (reads == 0);
+        1: begin
+          next_clip(low, high, lane, core_cycle + 160, period);
+          goal = '{low[lane] - 110, 0, (low[lane] + high[lane] - 1) / 2};
+        end
+        2: begin
+          next_clip(low, high, lane, core_cycle + 60, period);
+          goal[0] = low[lane] + offset;
+        end
+        default: begin
+          next_clip(low, high, lane, core_cycle + 200, period);
+          step_on[1] = 1'b1;
+          goal = '{low[lane] - 120, low[lane] + offset, 0};
+        end
+      endcase
+      for (int k = 0; k < 3; k++) begin
+        if (!step_on[k]) continue;
+        timed_access(k != 2, (k == 1) ? A_SHADOW + 16'(4 * lane) : A_EVENTS, (k == 0) ? CLIP_BITS : 32'h0, goal[k],
+                     (k == 2) ? 3 : 5, take, data, err);
+        edges[k] = take + ((k == 2) ? 3 : 5);
+        if (k == 1) host_err = err;
+        else if (err !== 1'b0) fail($sformatf("clip race: timed access of EVENTS answered w_err=%b", err));
+      end
+      reads++;
+      if (data[10] !== 1'b0) fail($sformatf("clip race: EVENTS 0x%08h shows a clip of lane 0, which never steps its trim", data));
+
+      case (phase)
+        0: begin
+          if (reads == 1)
+            for (int l = 1; l < 4; l++) begin
+              low[l] = edges[0];
+              high[l] = -1;
+            end
+          open = 1'b0;
+          for (int l = 1; l < 4; l++) begin
+            if (high[l] < 0 && data[10 + l] === 1'b1) high[l] = edges[2];
+            else if (high[l] < 0) low[l] = edges[2] + 1;
+            if (high[l] < 0) open = 1'b1;
+          end
+          if (!open) begin
+            phase = 1;
+            trials = 0;
+          end else if (edges[2] > edges[0] + 2 * period) begin
+            fail($sformatf("clip race: EVENTS 0x%08h, no clip for two blocks with lanes 1 to 3 at the ends of the range", data));
+            return;
+          end
+        end
+        1: begin
+          for (int l = 1; l < 4; l++) begin
+            // judged only with the clear between the previous clip and this one, and the read before the next
+            if (edges[0] <= high[l] - period || edges[0] >= low[l] || edges[2] >= low[l] + period) continue;
+            if (data[10 + l] === 1'b1 && edges[2] < high[l]) high[l] = edges[2];
+            if (data[10 + l] !== 1'b1 && edges[2] + 1 > low[l]) low[l] = edges[2] + 1;
+            if (low[l] > high[l]) begin
+              fail($sformatf("clip race: lane %0d clip edges are not one block (%0d core cycles) apart", l, period));
+              return;
+            end
+          end
+        end
+        2: begin
+          for (int l = 1; l < 4; l++) begin
+            if (edges[0] <= low[l] - period || edges[2] >= low[l] + period) continue;
+            // a clear before the clip is followed by the clip, and one on the clip's edge leaves the bit set
+            expected = (edges[0] <= low[l]);
+            if (data[10 + l] !== expected)
+              fail($sformatf("clip race: W1C on core edge %0d, lane %0d clip on edge %0d, EVENTS read 0x%08h, expected bit %0d at %b",
+                             edges[0], l, low[l], data, 10 + l, expected));
+            if (edges[0] - low[l] >= -1 && edges[0] - low[l] <= 1) placed[l][edges[0] - low[l] + 1] = 1'b1;
+          end
+        end
+        default: begin
+          // one edge after the clip the block end's swap request has locked the shadow set
+          if (edges[1] - low[lane] > -64 && edges[1] - low[lane] <= 1 && host_err !== (edges[1] - low[lane] == 1))
+            fail($sformatf("clip race: SHADOW_OFFSET %0d written on core edge %0d, clip on edge %0d, answered w_err=%b", lane,
+                           edges[1], low[lane], host_err));
+          for (int l = 1; l < 4; l++) begin
+            if (edges[0] <= low[l] - period || edges[0] >= low[l] || edges[2] >= low[l] + period) continue;
+            expected = !(l == lane && edges[1] == low[l]);
+            if (data[10 + l] !== expected)
+              fail($sformatf("clip race: SHADOW_OFFSET %0d written on core edge %0d, lane %0d clip on edge %0d, EVENTS read 0x%08h, expected bit %0d at %b",
+                             lane, edges[1], l, low[l], data, 10 + l, expected));
+            if (l == lane && edges[1] - low[l] >= -1 && edges[1] - low[l] <= 1) placed[l][edges[1] - low[l] + 1] = 1'b1;
+          end
+        end
+      endcase
+    end
+    reg_expect(A_SHADOW + 16'h6, 32'h1FF, 32'hFFFFFFFF, "clip race, SHADOW_TRIM 1 after the host writes");
+
+    clip_lock_drop(block_log2);
+
+    // one more clip, then with background updates off the bits stay set, and a core reset clears them
+    wait_frames(1);
+    wait_core(int'(period));
+    write_ctrl(1'b0, 1'b0, 1'b0, frame_log2, block_log2);
+    expect_clips(32'h3800, "clip race, background updates off");
+    wait_core(2 * int'(period));
+    expect_clips(32'h3800, "clip race, two blocks later");
+    @(posedge core_clk);
+    #(0.2);
+    core_rst_n = 1'b0;
+    wait_core(40);
+    core_rst_n = 1'b1;
+    sets_reset();
+    expect_clips(32'h0, "after a core reset");
+  endtask
+
   // ALIGNMENT
 
   task automatic test_align();
@@ -2951,6 +3420,8 @@
     int cal_offset [4];
     int cal_gain [4];
     int cal_phase [4];
+    logic [31:0] clips;
+    clips = 32'h0;
     if (!$value$plusargs("case=%d", case_number)) case_number = 1;
     file = $sformatf("tests/cases/calibration_%0d.hex", case_number);
     $readmemh(file, calibration_vec);
@@ -2959,6 +3430,9 @@
       return;
     end
     trim_scale = sext16(calibration_vec[1][15:0]);
+    // case 2 solves at full scale, one way here and the other way in its second calibration, so that
+    // every lane's trim clips at both ends of its range
+    if (case_number == 2) trim_scale = 32767;
     // the sequencer must wait its settle time, which covers the bench's guard and the pipeline
     tone_guard = longint'(calibration_vec[2][15:0]) - 40;
     stim_mode = STIM_CALTONE;
@@ -2966,7 +3440,7 @@
     wait_valid(1000, "power-up");
     if (tone_en !== 1'b0) fail("s_tone_en high before cal_start");
     reg_write(A_PHASE_INC, calibration_vec[0][31:0]);
-    reg_write(A_TRIM_SCALE, calibration_vec[1][31:0]);
+    reg_write(A_TRIM_SCALE, 32'(trim_scale & 16'hFFFF));
     reg_write(A_SETTLE, calibration_vec[2][31:0]);
     wait_frames(2);
     mode = MODE_OFF;
@@ -2990,7 +3464,7 @@
         fail("calibration did not finish");
         return;
       end
-      reg_read(A_STATUS, data);
+      read_status_after_events(data, "first calibration");
       if (data[2] !== 1'b1 && count > 2 && tone_en !== 1'b0 && count % 10 == 0) $display("calibration busy, tone %b", tone_en);
     end
     if (data[1] !== 1'b0) fail($sformatf("STATUS 0x%08h shows cal_busy with cal_done", data));
@@ -3037,10 +3511,13 @@
       shadow_offset[l] = cal_offset[l];
       shadow_gain[l] = cal_gain[l];
       shadow_trim[l] = sat10(asr(longint'(cal_phase[l]) * longint'(trim_scale), 12));
+      clips = clips | clip_bit(l, asr(longint'(cal_phase[l]) * longint'(trim_scale), 12));
+      first_phase[l] = cal_phase[l];
       reg_expect(A_SHADOW + 16'(4 * l), 32'(cal_offset[l] & 16'hFFFF), 32'hFFFFFFFF, "SHADOW_OFFSET after calibration");
       reg_expect(A_SHADOW + 16'(4 * l + 1), 32'(cal_gain[l]), 32'hFFFFFFFF, "SHADOW_GAIN after calibration");
       reg_expect(A_SHADOW + 16'(4 * l + 2), 32'(shadow_trim[l] & 10'h3FF), 32'hFFFFFFFF, "SHADOW_TRIM after calibration");
     end
+    expect_clips(clips, $sformatf("first calibration, TRIM_SCALE %0d", trim_scale));
     wait_status_clear(32'h8, 50, "calibration swap");
     check_active_matches_shadow("after calibration");
 
@@ -3050,17 +3527,56 @@
     skip_until = core_cycle + 8;
     mode = MODE_EXACT;
     wait_frames(12);
-    second_calibration(case_number);
+    second_calibration(case_number, clips);
+    expect_clips(second_clips, "second calibration, some frames after its results");
+    clear_clips(second_clips, CLIP_BITS, "second calibration", clips);
     command(CMD_CAL_START);
     reg_expect(A_STATUS, 32'h2, 32'h6, "STATUS after a second cal_start");
   endtask
 
   // SECOND CALIBRATION
 
+  // EVENTS is read ahead of STATUS, so while STATUS shows no cal_done the results are not yet written and no
+  // trim clip may show.
+  task automatic read_status_after_events(output logic [31:0] status, input string what);
+    logic [31:0] events;
+    reg_read(A_EVENTS, events);
+    reg_read(A_STATUS, status);
+    if (status[2] !== 1'b1 && (events & CLIP_BITS) != 0)
+      fail($sformatf("%s: EVENTS 0x%08h shows a trim clip while STATUS 0x%08h has no cal_done", what, events, status));
+  endtask
+
+  // TRIM_SCALE of the second calibration. In case 1 the lane with the second largest first phase lands
+  // exactly on its end of the range, which is no clip, and a larger phase clips. Case 2 goes the other way
+  // at full scale, and case 3 clips the two outer lanes of calibration_4.hex while its write is held.
+  function automatic int second_scale(input int case_number);
+    int order [4];
+    int lane;
+    int magnitude;
+    if (case_number == 2) return -32768;
+    if (case_number == 3) return 32767;
+    for (int l = 0; l < 4; l++) order[l] = l;
+    for (int i = 0; i < 4; i++)
+      for (int j = i + 1; j < 4; j++)
+        if ((first_phase[order[j]] < 0 ? -first_phase[order[j]] : first_phase[order[j]]) >
+            (first_phase[order[i]] < 0 ? -first_phase[order[i]] : first_phase[order[i]])) begin
+          lane = order[i];
+          order[i] = order[j];
+          order[j] = lane;
+        end
+    lane = order[1];
+    magnitude = (first_phase[lane] < 0) ? -first_phase[lane] : first_phase[lane];
+    if (magnitude < 64) return 32767;
+    if (first_phase[lane] > 0) return (511 * 4096 + magnitude - 1) / magnitude;
+    return (512 * 4096) / magnitude;
+  endfunction
+
   // Trims are the active trims, so with a shadow set that differs from the active one any commit shows on
   // the trim pins. None may happen before the capture has ended.
   bit         commit_watch = 1'b0;
   longint     first_solve_cycles = 0;
+  int         first_phase [4];
+  logic [31:0] second_clips = 32'h0;
   logic [9:0] watch_trim [4];
   always @(posedge core_clk) begin : commit_monitor
     if (commit_watch) begin
@@ -3098,12 +3614,14 @@
     solve_end = core_cycle + first_solve_cycles + 4000;
     while (core_cycle < solve_end) begin
       wait_core(4000);
-      reg_read(A_STATUS, data);
+      // the held results are not in the shadow set, so their clipped trims set nothing yet
+      read_status_after_events(data, {what, ", results held"});
       if (data[2] !== 1'b0 || data[3] !== 1'b1) begin
         fail($sformatf("%s: STATUS 0x%08h while a host swap is held pending, expected cal_done 0 and STATUS[3] 1", what, data));
         break;
       end
     end
+    expect_clips(32'h0, {what, ", results held past the solve time"});
     for (int l = 0; l < 4; l++) begin
       reg_expect(A_SHADOW + 16'(4 * l), 32'(host_offset[l] & 16'hFFFF), 32'hFFFFFFFF, $sformatf("%s: SHADOW_OFFSET with the results held", what));
       reg_expect(A_SHADOW + 16'(4 * l + 1), 32'(host_gain[l]), 32'hFFFFFFFF, $sformatf("%s: SHADOW_GAIN with the results held", what));
@@ -3128,7 +3646,7 @@
   // Case 1 takes a lane 2 reset and case 2 a realign when about 200 of the 512 samples per lane are captured,
   // and both tones repeat on every frame, so the restarted capture must give the clean results again. Case 3
   // runs the tone of calibration_4.hex, whose lane phases straddle half a turn at the first captured sample.
-  task automatic second_calibration(input int case_number);
+  task automatic second_calibration(input int case_number, input logic [31:0] first_clips);
     logic [31:0] data;
     longint capture_start;
     longint disturbance;
@@ -3149,8 +3667,12 @@
       reg_write(A_TRIM_SCALE, calibration_vec[1][31:0]);
       reg_write(A_SETTLE, calibration_vec[2][31:0]);
     end
-    trim_scale = sext16(calibration_vec[1][15:0]);
+    // the first results' clips are cleared, and the host shadow writes below set none
+    clear_clips(first_clips, CLIP_BITS, "first calibration", data);
+    trim_scale = second_scale(case_number);
+    reg_write(A_TRIM_SCALE, 32'(trim_scale & 16'hFFFF));
     for (int l = 0; l < 4; l++) write_shadow(l, shadow_offset[l] + 300, shadow_gain[l] - 200, shadow_trim[l] + 40 * (l + 1));
+    expect_clips(32'h0, "host shadow writes before the second calibration");
     for (int l = 0; l < 4; l++) watch_trim[l] = lane_trim[l];
     mode = MODE_OFF;
     commit_watch = 1'b1;
@@ -3210,7 +3732,7 @@
       fail($sformatf("%s: s_tone_en fell %0d core cycles after the gap, too early for a whole restarted capture", what, core_cycle - disturbance));
 
     count = 0;
-    reg_read(A_STATUS, data);
+    read_status_after_events(data, what);
     while (data[2] !== 1'b1) begin
       wait_core(2000);
       count++;
@@ -3218,8 +3740,9 @@
         fail($sformatf("%s: calibration did not finish", what));
         return;
       end
-      reg_read(A_STATUS, data);
+      read_status_after_events(data, what);
     end
+    second_clips = 32'h0;
     for (int l = 0; l < 4; l++) begin
       int result [4];
       for (int f = 0; f < 4; f++) begin
@@ -3240,7 +3763,15 @@
       shadow_offset[l] = result[0];
       shadow_gain[l] = result[1];
       shadow_trim[l] = sat10(asr(longint'(result[2]) * longint'(trim_scale), 12));
+      second_clips = second_clips | clip_bit(l, asr(longint'(result[2]) * longint'(trim_scale), 12));
+      if (clip_bit(l, asr(longint'(result[2]) * longint'(trim_scale), 12)) != 0)
+        $display("%s, lane %0d: trim %0d from TRIM_SCALE %0d, clipped", what, l, asr(longint'(result[2]) * longint'(trim_scale), 12), trim_scale);
+      else
+        $display("%s, lane %0d: trim %0d from TRIM_SCALE %0d", what, l, asr(longint'(result[2]) * longint'(trim_scale), 12), trim_scale);
+      if (result[2] != first_phase[l] && case_number == 1)
+        $display("%s, lane %0d: CAL_PHASE %0d differs from the first calibration's %0d", what, l, result[2], first_phase[l]);
     end
+    expect_clips(second_clips, $sformatf("%s, TRIM_SCALE %0d", what, trim_scale));
     wait_status_clear(32'h8, 50, "second calibration swap");
     check_active_matches_shadow(what);
     push_set(active_half, 1'b0, -1);
