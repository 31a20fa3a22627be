diff --git a/rtl/txu_sched.sv b/rtl/txu_sched.sv
index 29cb709..af8466e 100644
--- a/rtl/txu_sched.sv
+++ b/rtl/txu_sched.sv
@@ -405,13 +405,20 @@ module txu_sched (
     end
   end
 
-  // Size of a1 against size of b1, compared for every pair ahead of A and B
+  // Size of a1 against size of b1, compared for every pair ahead of A and B.
+  // The age override clears the compare here rather than b_wins, because
+  // this side is formed from registers beside the window order and adds no
+  // gate to the loop.
+  logic [2:0]                      age_q;
+  logic                            age_override;
   logic [WINDOWS-1:0][WINDOWS-1:0] smaller;
 
+  assign age_override = age_q[2];
+
   always_comb begin
     for (int i = 0; i < WINDOWS; i++) begin
       for (int j = 0; j < WINDOWS; j++) begin
-        smaller[i][j] = (i != j) & (head_size_q[i] < head_size_q[j]);
+        smaller[i][j] = (i != j) & !age_override & (head_size_q[i] < head_size_q[j]);
       end
     end
   end
@@ -472,6 +479,20 @@ module txu_sched (
     end
   end
 
+  // Age of a1. A cycle counts while a1 keeps pending fetches: B took lookup
+  // 0, and lookup 1 went to b2 or left part of a1 behind.
+  logic a_waits;
+
+  assign a_waits = b_wins & (|(window_b & has_next1) | |(window_a & other_remain));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      age_q <= 3'd0;
+    end else if (!hold_q) begin
+      age_q <= a_waits ? age_q + {2'd0, age_q != 3'd7} : 3'd0;
+    end
+  end
+
   // Next loop state
   logic [WINDOWS-1:0]       pending_next;
   logic [WINDOWS-1:0][3:0]  head_next;
