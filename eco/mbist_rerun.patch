diff -ruN a/rtl/dbf_mbist_ctrl.sv b/rtl/dbf_mbist_ctrl.sv
--- a/rtl/dbf_mbist_ctrl.sv	2026-12-26 09:02:01.495518602 +0000
+++ b/rtl/dbf_mbist_ctrl.sv	2026-12-26 09:02:09.434502521 +0000
@@ -3,7 +3,8 @@
 // the checkerboard background, and sends the command to all four tiles at once. The mask pass
 // writes each half of a word alone with the opposite background and reads the whole word back,
 // so every mask pin is seen both enabled and disabled. Done and fail are set together once the
-// compare of the last read has had time to return from the tiles.
+// compare of the last read has had time to return from the tiles. A rising start after a run
+// clears the sequencer and the result and runs again; the tiles' fail bits stay sticky.
 // The controller runs on a gated clock that is enabled in reset, at a start and during a run,
 // so it holds its state while idle or done.
 module dbf_mbist_ctrl (
@@ -29,6 +30,7 @@
   localparam logic [4:0] DRAIN_EDGES = 5'd16;
 
   logic       start_request;
+  logic       start_previous;
   logic       launch;
   logic       running;
   logic       draining;
@@ -46,12 +48,13 @@
   logic       address_last;
   logic       op_last;
 
-  // start input register
+  // start input register, and its value one edge before for the rising start of a rerun
   always_ff @(posedge clk) begin
     start_request <= reset_n & mbist_start;
+    start_previous <= start_request;
   end
 
-  assign launch = start_request & ~started;
+  assign launch = start_request & (~started | (mbist_done & ~start_previous));
   assign enable = ~reset_n | launch | running | draining;
 
   dbf_clock_gate u_clock_gate (
@@ -123,6 +126,12 @@
     end else if (launch) begin
       started <= 1'b1;
       running <= 1'b1;
+      draining <= 1'b0;
+      drain_count <= 5'd0;
+      background <= 1'b0;
+      element <= 3'd0;
+      step <= 2'd0;
+      address <= 6'd0;
     end else if (running) begin
       if (!op_last) begin
         step <= step + 2'd1;
@@ -176,6 +185,9 @@
     if (!reset_n) begin
       mbist_done <= 1'b0;
       mbist_fail <= 1'b0;
+    end else if (launch) begin
+      mbist_done <= 1'b0;
+      mbist_fail <= 1'b0;
     end else if (draining & (drain_count == 5'd0)) begin
       mbist_done <= 1'b1;
       mbist_fail <= |fail_bits;
