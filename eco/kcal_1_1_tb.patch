diff -ruN a/tb/kcal_tb.sv b/tb/kcal_tb.sv
--- a/tb/kcal_tb.sv	2026-12-24 01:31:58.559167342 +0000
+++ b/tb/kcal_tb.sv	2026-12-24 01:31:58.562231380 +0000
@@ -1631,7 +1631,7 @@
     #(CFG_PERIOD - 0.5);
     core_rst_n = 1'b1;
     reg_access(1'b0, A_ID, 32'h0, data, err);
-    if (err !== 1'b0 || data !== 32'h4B430100) fail($sformatf("ID read right after core reset gave 0x%08h err %b", data, err));
+    if (err !== 1'b0 || data !== 32'h4B430101) fail($sformatf("ID read right after core reset gave 0x%08h err %b", data, err));
     reg_expect(A_CTRL, 32'h00000A40, 32'hFFFFFFFF, "CTRL after the second core reset");
     for (int l = 0; l < 4; l++) begin
       reg_expect(A_ACTIVE + 16'(4 * l + 1), 32'd16384, 32'hFFFFFFFF, "ACTIVE_GAIN after core reset");
@@ -1708,7 +1708,7 @@
       #(CFG_PERIOD - 0.6);
       w_rst_n = 1'b1;
       reg_access(1'b0, A_ID, 32'h0, data, err);
-      if (err !== 1'b0 || data !== 32'h4B430100) fail($sformatf("ID read right after cfg reset (phase %0d) gave 0x%08h err %b", phase, data, err));
+      if (err !== 1'b0 || data !== 32'h4B430101) fail($sformatf("ID read right after cfg reset (phase %0d) gave 0x%08h err %b", phase, data, err));
       reg_read(A_SETTLE, data);
       if (data !== old_value && data !== value) fail($sformatf("SETTLE after an aborted write is 0x%08h, neither 0x%08h nor 0x%08h", data, old_value, value));
       reg_write(A_SETTLE, 32'd256);
@@ -1877,7 +1877,7 @@
         finish_bench();
       end
     end while (w_ack !== 1'b1);
-    if (w_rdata !== 32'h4B430100 || w_err !== 1'b0) fail($sformatf("ID read at the cfg reset release gave 0x%08h err %b", w_rdata, w_err));
+    if (w_rdata !== 32'h4B430101 || w_err !== 1'b0) fail($sformatf("ID read at the cfg reset release gave 0x%08h err %b", w_rdata, w_err));
     finish_access("ID read at the cfg reset release");
   endtask
 
@@ -1905,7 +1905,7 @@
     mode = MODE_OFF;
 
     // reset values
-    reg_expect(A_ID, 32'h4B430100, 32'hFFFFFFFF, "ID");
+    reg_expect(A_ID, 32'h4B430101, 32'hFFFFFFFF, "ID");
     reg_expect(A_CTRL, 32'h00000A40, 32'hFFFFFFFF, "CTRL reset");
     reg_expect(A_STATUS, 32'h00000001, 32'hFFFFFFFF, "STATUS after power-up");
     reg_expect(A_EVENTS, 32'h0, 32'hFFFFFEFF, "EVENTS after power-up");
@@ -1992,7 +1992,7 @@
     ro_addr[8] = A_EST + 16'h1;
     ro_addr[9] = A_EST + 16'hE;
     for (int i = 0; i < 10; i++) expect_error(1'b1, ro_addr[i], "write to a read-only register");
-    reg_expect(A_ID, 32'h4B430100, 32'hFFFFFFFF, "ID after write attempts");
+    reg_expect(A_ID, 32'h4B430101, 32'hFFFFFFFF, "ID after write attempts");
     reg_expect(A_SOLVER_CELLS, 32'(EXPECTED_SOLVER_CELLS), 32'hFFFFFFFF, "SOLVER_CELLS after write attempts");
     reg_expect(A_ACTIVE, 32'd0, 32'hFFFFFFFF, "ACTIVE_OFFSET after write attempt");
     reg_expect(A_ACTIVE + 16'h5, 32'd16384, 32'hFFFFFFFF, "ACTIVE_GAIN after write attempt");
@@ -2110,7 +2110,7 @@
         finish_access("ID read after the cfg reset");
       end
     join
-    if (data !== 32'h4B430100 || err !== 1'b0) fail($sformatf("ID read after a cfg reset during a held table write gave 0x%08h err %b", data, err));
+    if (data !== 32'h4B430101 || err !== 1'b0) fail($sformatf("ID read after a cfg reset during a held table write gave 0x%08h err %b", data, err));
     wait_valid(2000, "after the held table write");
     wait_status_clear(32'h10, 50, "table swap with the held write");
     reg_expect(A_STATUS, 32'h0, 32'h20, "table half after the swap with the held write");
