deliberate test bug: GRAD_PEAK tied to zero, in the patched copy of release 1.1 that make eco1-source writes

--- a/build/eq_cluster_eco1/src/rtl/eq_update_ctrl.sv
+++ b/build/eq_cluster_eco1/src/rtl/eq_update_ctrl.sv
@@ -278,3 +278,3 @@
       block_peak <= '0;
-      grad_peak <= peak_next;
+      grad_peak <= '0;
     end else if (step_applied) begin
