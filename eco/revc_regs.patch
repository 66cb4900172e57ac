Revision C's register unit (specification, Revision C; interface description,
Ordering and Logic versions).
An event counter cleared by a write in the cycle in which it counts an event
ends at 1, so the event is counted; the ID reads 0x5650_5202. make applies
this patch to a copy of rtl/vpr_regs.sv under build/vpr_revc/rtl; the frozen
RTL stays as it is for the base and revision B.

--- a/rtl/vpr_regs.sv
+++ b/rtl/vpr_regs.sv
@@ -48,7 +48,9 @@
 
   localparam int CAPACITY_BY_ROWS = 10240 / POSTINGS_PER_KEYFRAME;
   localparam logic [8:0] CAPACITY = (CAPACITY_BY_ROWS < 256) ? 9'(CAPACITY_BY_ROWS) : 9'd256;
-  localparam logic [31:0] BLOCK_ID = 32'h5650_5201;
+  // Revision C: the ID's low byte tells software that a clearing write no
+  // longer loses an event counted in the same cycle.
+  localparam logic [31:0] BLOCK_ID = 32'h5650_5202;
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
   localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
@@ -360,7 +362,9 @@
       if (!core_rst_n) begin
         count <= 16'd0;
       end else begin
-        count <= count_clear[i] ? 16'd0 : count + 16'd1;
+        // Revision C: an event in the cycle of a clearing write is counted,
+        // so the clear leaves 1, not 0.
+        count <= count_clear[i] ? {15'd0, count_event[i]} : count + 16'd1;
       end
     end
 
