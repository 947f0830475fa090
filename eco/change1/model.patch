--- a/model/sfe_model.sv
+++ b/model/sfe_model.sv
@@ -250,7 +250,7 @@
           saturated = 1;
         if (first_layer < 0 && energy[c][l] > longint'(cfg.threshold[l]))
           first_layer = l;
-        if (energy[c][l] > largest) begin
+        if (energy[c][l] > longint'(cfg.length_threshold) && energy[c][l] > largest) begin
           largest = energy[c][l];
           shower_max = l;
         end
