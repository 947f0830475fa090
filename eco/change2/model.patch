--- a/model/sfe_model.sv
+++ b/model/sfe_model.sv
@@ -13,6 +13,7 @@
 
   localparam int ADDRESS_LENGTH_THRESHOLD = 32;
   localparam int ADDRESS_CORE_LAST_LAYER = 33;
+  localparam int ADDRESS_ZERO_SUPPRESS = 34;
 
   // Cell fields, bits [37:0] of a lane word
   typedef struct packed {
@@ -28,6 +29,7 @@
     logic [31:0][14:0] threshold;
     logic [14:0] length_threshold;
     logic [4:0] core_last_layer;
+    logic zero_suppress;
   } config_t;
 
   // Decoded feature word
@@ -63,6 +65,8 @@
       cfg.length_threshold = value;
     else if (address == ADDRESS_CORE_LAST_LAYER)
       cfg.core_last_layer = value[4:0];
+    else if (address == ADDRESS_ZERO_SUPPRESS)
+      cfg.zero_suppress = value[0];
     return cfg;
   endfunction
 
@@ -182,7 +186,8 @@
 
   // Bank entries, readout totals and feature words of one event
   function automatic void event_features(input config_t cfg, input cell_t cells[$],
-                                         output logic [71:0] words[NUM_CLUSTERS]);
+                                         output logic [71:0] words[NUM_CLUSTERS],
+                                         output bit empty[NUM_CLUSTERS]);
     longint energy [NUM_CLUSTERS][NUM_LAYERS];
     longint core [NUM_CLUSTERS][NUM_LAYERS];
     longint sum_dr [NUM_CLUSTERS][NUM_LAYERS];
@@ -263,6 +268,7 @@
       if (first_layer < 0)
         first_layer = 0;
       length = (length_first < 0) ? 0 : length_last - length_first + 1;
+      empty[c] = energy_total == 0;
       words[c] = feature_arithmetic(c, energy_total, core_total, s1r, s1p, s2r, s2p,
                                     saturated, first_layer, shower_max, length);
     end
@@ -304,11 +310,15 @@
       cells.delete();
     endfunction
 
-    // Apply the words of one transfer cycle, lane 0 first; returns 1 when it closes the event
+    // Apply the words of one transfer cycle, lane 0 first; returns 1 when it
+    // closes the event. A suppressed word goes out with feature_valid low.
     function bit transfer(logic [3:0] valid, logic [163:0] data,
-                          output logic [71:0] words[NUM_CLUSTERS]);
+                          output logic [71:0] words[NUM_CLUSTERS],
+                          output bit suppressed[NUM_CLUSTERS]);
       bit closing;
+      bit empty [NUM_CLUSTERS];
       closing = 0;
+      suppressed = '{default: 0};
       for (int lane = 0; lane < 4; lane++) begin
         logic [40:0] word;
         if (!valid[lane])
@@ -321,8 +331,12 @@
           default: ;
         endcase
       end
+      // ZERO_SUPPRESS as it stands after this cycle's writes holds for the
+      // whole readout, also for words that leave after a later write
       if (closing) begin
-        event_features(cfg, cells, words);
+        event_features(cfg, cells, words, empty);
+        foreach (empty[c])
+          suppressed[c] = cfg.zero_suppress && empty[c];
         cells.delete();
       end
       return closing;
