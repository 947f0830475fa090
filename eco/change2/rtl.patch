--- a/rtl/sfe.sv
+++ b/rtl/sfe.sv
@@ -68,6 +68,7 @@
     logic [31:0][14:0] threshold;
     logic [14:0]       length_threshold;
     logic [4:0]        core_last_layer;
+    logic              zero_suppress;
 
     logic               cluster_valid;
     logic [4:0]         cluster;
@@ -284,7 +285,8 @@
         .write_value(config_value),
         .threshold(threshold),
         .length_threshold(length_threshold),
-        .core_last_layer(core_last_layer)
+        .core_last_layer(core_last_layer),
+        .zero_suppress(zero_suppress)
     );
 
     sfe_feature u_feature (
@@ -303,6 +305,7 @@
         .sum_dphi(sum_dphi),
         .sum_dr2(sum_dr2),
         .sum_dphi2(sum_dphi2),
+        .zero_suppress(zero_suppress),
         .feature_valid(feature_valid),
         .feature_data(feature_data)
     );
--- a/rtl/sfe_config.sv
+++ b/rtl/sfe_config.sv
@@ -9,17 +9,22 @@
     input  logic [3:0][14:0]  write_value,
     output logic [31:0][14:0] threshold,
     output logic [14:0]       length_threshold,
-    output logic [4:0]        core_last_layer
+    output logic [4:0]        core_last_layer,
+    output logic              zero_suppress
 );
 
     localparam logic [9:0] LENGTH_ADDRESS = 10'd32;
     localparam logic [9:0] CORE_ADDRESS = 10'd33;
+    localparam logic [9:0] ZERO_SUPPRESS_ADDRESS = 10'd34;
 
     logic        config_clk;
     logic [2:0]  length_writer;
     logic [2:0]  core_writer;
     logic [14:0] length_next;
     logic [4:0]  core_next;
+    logic [2:0]  suppress_writer;
+    logic        suppress_next;
+    logic [3:0]  write_first;
     logic [3:0][4:0] write_low;
 
     // find the highest lane that writes an address
@@ -69,6 +74,7 @@
     // length threshold and last core layer
     for (genvar lane = 0; lane < 4; lane++) begin : gen_low
         assign write_low[lane] = write_value[lane][4:0];
+        assign write_first[lane] = write_value[lane][0];
     end
 
     assign length_writer = last_writer(LENGTH_ADDRESS, write_valid, write_address);
@@ -87,4 +93,17 @@
         end
     end
 
+    // zero suppression, value bit [0]
+    assign suppress_writer = last_writer(ZERO_SUPPRESS_ADDRESS, write_valid, write_address);
+    assign suppress_next = suppress_writer[2] ? write_first[suppress_writer[1:0]] : zero_suppress;
+
+    always_ff @(posedge config_clk) begin
+        if (reset) begin
+            zero_suppress <= 1'b0;
+        end
+        else begin
+            zero_suppress <= suppress_next;
+        end
+    end
+
 endmodule
--- a/rtl/sfe_feature.sv
+++ b/rtl/sfe_feature.sv
@@ -16,6 +16,7 @@
     input  logic signed [27:0] sum_dphi,
     input  logic [27:0]        sum_dr2,
     input  logic [27:0]        sum_dphi2,
+    input  logic               zero_suppress,
     output logic               feature_valid,
     output logic [71:0]        feature_data
 );
@@ -87,6 +88,9 @@
     logic [6:0]               core_fraction;
     logic [6:0]               core_fraction_last;
     logic [71:0]              word;
+    logic                     first_word;
+    logic                     event_zero_suppress;
+    logic                     suppress;
 
     // scale a value so that its top bit is set
     function automatic logic [27:0] normalize(input logic [22:0] value);
@@ -130,10 +134,28 @@
             stage_valid <= '0;
         end
         else begin
-            stage_valid <= {stage_valid[DEPTH-1:1], cluster_valid};
+            stage_valid <= {stage_valid[DEPTH-1] & ~suppress, stage_valid[DEPTH-2:1], cluster_valid};
         end
     end
 
+    // Take the zero suppression of an event while the output stage holds its
+    // first word, cluster 0. A write for the next event can land while this
+    // event's last words are still in the pipeline, but never between the end
+    // of event and cluster 0's word.
+    assign first_word = sideband_last.cluster == 5'd0;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            event_zero_suppress <= 1'b0;
+        end
+        else if (first_word) begin
+            event_zero_suppress <= zero_suppress;
+        end
+    end
+
+    // leave an empty cluster's word unqualified
+    assign suppress = sideband_last.empty & (first_word ? zero_suppress : event_zero_suppress);
+
     // drop the port valid in reset, like lane_ready
     assign feature_valid = stage_valid[DEPTH] & ~reset;
 
