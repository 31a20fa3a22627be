diff --git a/rtl/txu_lod.sv b/rtl/txu_lod.sv
index 455e81c..042fa40 100644
--- a/rtl/txu_lod.sv
+++ b/rtl/txu_lod.sv
@@ -355,13 +355,8 @@ module txu_lod (
   logic [3:0]  stage4_width_log;
   logic [3:0]  stage4_height_log;
   logic [7:0]  stage4_lod;
-
-  // Kept for the collapse guard, which will compare them beside the
-  // collapse decision. Synthesis must not remove them.
-  // verilator lint_off UNUSEDSIGNAL
-  (* keep *) logic [23:0] stage4_length_x;
-  (* keep *) logic [23:0] stage4_length_y;
-  // verilator lint_on UNUSEDSIGNAL
+  logic [23:0] stage4_length_x;
+  logic [23:0] stage4_length_y;
 
   always_ff @(posedge stage_clk[4]) begin
     stage4_s <= stage3_s;
@@ -382,6 +377,7 @@ module txu_lod (
 
   logic [3:0]  level;
   logic [3:0]  fraction;
+  logic        guard;
   logic        keep_fine;
   logic        keep_coarse;
   logic        two_levels;
@@ -389,12 +385,15 @@ module txu_lod (
   assign level = stage4_lod[7:4];
   assign fraction = stage4_lod[3:0];
 
+  // Collapse guard: neither length above twice the other, in 25 bits
+  assign guard = ({1'b0, stage4_length_x} <= {stage4_length_y, 1'b0}) &&
+                 ({1'b0, stage4_length_y} <= {stage4_length_x, 1'b0});
+
   // Collapse decision. The f = 0 term stands apart from the two collapse
-  // terms, which the collapse guard on stage4_length_x and stage4_length_y
-  // will qualify.
+  // terms, which only a footprint that passes the guard may take.
   always_comb begin
-    keep_fine = (fraction == 4'd0) || (fraction <= collapse);
-    keep_coarse = !keep_fine && ({1'b0, fraction} + {1'b0, collapse} >= 5'd16);
+    keep_fine = (fraction == 4'd0) || (guard && fraction <= collapse);
+    keep_coarse = !keep_fine && guard && ({1'b0, fraction} + {1'b0, collapse} >= 5'd16);
     two_levels = !keep_fine && !keep_coarse;
   end
 
