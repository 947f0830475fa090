--- a/rtl/sfe_readout.sv
+++ b/rtl/sfe_readout.sv
@@ -206,7 +206,9 @@
     assign long_first_next = (start || !long_found) ? 5'(row_base + 6'(row_long_low)) : long_first;
     assign long_last = 5'(row_base + 6'(row_long_high));
 
-    // accumulate the cluster over its four rows
+    // Accumulate the cluster over its four rows. The shower maximum counts
+    // only rows with a layer above the length threshold, where the row's
+    // maximum is itself above it.
     sfe_clock_gate u_gate_total (
         .clk(clk),
         .enable(threshold_valid | reset),
@@ -231,8 +233,8 @@
             long_found <= row_long_found;
             long_first <= long_first_next;
             length <= row_long_found ? 6'(long_last - long_first_next) + 6'd1 : 6'd0;
-            max_energy <= threshold_max_energy;
-            max_layer <= 5'(row_base + 6'(threshold_max_bank));
+            max_energy <= row_long_found ? threshold_max_energy : 18'd0;
+            max_layer <= row_long_found ? 5'(row_base + 6'(threshold_max_bank)) : 5'd0;
             saturated <= threshold_saturated;
             energy <= 23'(threshold_energy);
             core <= 23'(threshold_core);
@@ -251,7 +253,7 @@
                 long_first <= long_first_next;
                 length <= 6'(long_last - long_first_next) + 6'd1;
             end
-            if (threshold_max_energy > max_energy) begin
+            if (row_long_found && threshold_max_energy > max_energy) begin
                 max_energy <= threshold_max_energy;
                 max_layer <= 5'(row_base + 6'(threshold_max_bank));
             end
