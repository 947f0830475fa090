--- a/tb/sfe_tb.sv
+++ b/tb/sfe_tb.sv
@@ -1301,6 +1301,150 @@
     wait_quiet();
   endtask
 
+  // Cells that bring one layer of a cluster to an energy, at most 32767 a cell
+  task automatic stage_layer(int cluster, int layer, int energy);
+    for (int i = 0; i < split_cells(energy); i++)
+      stage.push_back(cell_word(cluster, layer, split_energy(energy, i), next_random() % 2 == 1,
+                                random_range(-32, 31), random_range(-32, 31)));
+  endtask
+
+  // Clusters with layer energies around a threshold, a third of them on one tied value
+  task automatic stage_near_threshold(int first_cluster, int threshold);
+    for (int c = first_cluster; c < NUM_CLUSTERS; c++) begin
+      int tie;
+      tie = threshold + random_range(-1, 1);
+      repeat (random_range(0, 5)) begin
+        int energy;
+        energy = (next_random() % 3 == 0) ? tie : threshold + random_range(-3, 3) * random_range(1, 500);
+        if (energy > 0)
+          stage_layer(c, random_range(0, 31), energy);
+      end
+    end
+  endtask
+
+  // Shower maximum among the layers above LENGTH_THRESHOLD
+  task automatic test_shower_max();
+    int threshold;
+    int end_lane;
+    logic [40:0] closing [4];
+
+    // Event 0: LENGTH_THRESHOLD 1000
+    stage.push_back(config_word(ADDRESS_LENGTH_THRESHOLD, 1000));
+    stage_layer(0, 3, 500);
+    stage_layer(0, 12, 999);
+    stage_layer(0, 20, 1000);
+    stage_layer(0, 30, 1);
+    stage_layer(1, 6, 1000);
+    stage_layer(1, 9, 400);
+    stage_layer(2, 1, 900);
+    stage_layer(2, 10, 1000);
+    stage_layer(2, 19, 700);
+    stage_layer(2, 27, 1001);
+    stage_layer(3, 2, 800);
+    stage_layer(3, 11, 4999);
+    stage_layer(3, 12, 5000);
+    stage_layer(3, 14, 5000);
+    stage_layer(4, 4, 7000);
+    stage_layer(4, 20, 7000);
+    stage_layer(4, 28, 6999);
+    stage_layer(5, 7, 3000);
+    stage_layer(5, 8, 3000);
+    stage_layer(5, 24, 3000);
+    stage_layer(6, 5, 1000);
+    stage_layer(6, 16, 1000);
+    stage_layer(6, 31, 1000);
+    stage_layer(7, 2, 999);
+    stage_layer(7, 17, 1001);
+    stage_layer(8, 6, 5000);
+    stage_layer(8, 22, 262143);
+    stage_layer(8, 30, 300000);
+    stage.push_back(cell_word(9, 13, 0, 1, 5, -5));
+    stage_layer(9, 29, 1001);
+    stage_layer(31, 31, 1001);
+    stage.push_back(end_word());
+    queue_stage(PACK_RANDOM);
+    $display("[edge %0d] shower_max event 0 queued: LENGTH_THRESHOLD 1000", edge_count);
+
+    // Event 1: LENGTH_THRESHOLD written on both sides of the end-of-event word, lane 3 wins
+    stage_layer(0, 4, 2000);
+    stage_layer(0, 13, 2500);
+    stage_layer(1, 2, 100);
+    stage_layer(1, 9, 4000);
+    stage_layer(2, 18, 2999);
+    stage_layer(3, 3, 3000);
+    stage_layer(3, 8, 3000);
+    stage_layer(4, 5, 20000);
+    stage_layer(4, 21, 20001);
+    stage_layer(5, 10, 3001);
+    stage_layer(5, 15, 3001);
+    queue_stage(PACK_RANDOM);
+    queue_beat(4'b1111, config_word(ADDRESS_LENGTH_THRESHOLD, 20000), cell_word(2, 26, 3001, 1, -3, 4), end_word(),
+               config_word(ADDRESS_LENGTH_THRESHOLD, 3000));
+    $display("[edge %0d] shower_max event 1 queued: LENGTH_THRESHOLD 1000 to 3000 in the closing cycle", edge_count);
+
+    // Event 2: LENGTH_THRESHOLD 3000 kept from the closing cycle before
+    stage_layer(0, 1, 3000);
+    stage_layer(0, 25, 2999);
+    stage_layer(1, 1, 3000);
+    stage_layer(1, 25, 3001);
+    stage_near_threshold(2, 3000);
+    stage.push_back(end_word());
+    queue_stage(PACK_RANDOM);
+    $display("[edge %0d] shower_max event 2 queued: LENGTH_THRESHOLD 3000 kept", edge_count);
+
+    // Event 3: LENGTH_THRESHOLD 32767, above every single cell
+    stage.push_back(config_word(ADDRESS_LENGTH_THRESHOLD, 32767));
+    stage_layer(0, 2, 32767);
+    stage_layer(0, 18, 32767);
+    stage_layer(0, 30, 32767);
+    stage_layer(1, 5, 40000);
+    stage_layer(1, 21, 40000);
+    stage_layer(2, 9, 32767);
+    stage_layer(2, 10, 50000);
+    stage_layer(2, 13, 50000);
+    stage_layer(3, 3, 32767);
+    stage_layer(3, 15, 32767);
+    stage_layer(3, 29, 32768);
+    stage_layer(4, 0, 32767);
+    stage_layer(4, 14, 262143);
+    stage_layer(4, 23, 100000);
+    stage_layer(5, 31, 32768);
+    stage_layer(6, 4, 32767);
+    stage_layer(6, 20, 65534);
+    stage_near_threshold(7, 32767);
+    stage.push_back(end_word());
+    queue_stage(PACK_FULL);
+    $display("[edge %0d] shower_max event 3 queued: LENGTH_THRESHOLD 32767", edge_count);
+
+    // Event 4: LENGTH_THRESHOLD back to 0
+    stage.push_back(config_word(ADDRESS_LENGTH_THRESHOLD, 0));
+    stage_layer(0, 9, 1);
+    stage.push_back(cell_word(1, 0, 0, 1, -7, 7));
+    stage_layer(1, 17, 1);
+    stage_layer(1, 25, 1);
+    stage.push_back(cell_word(2, 3, 0, 0, 9, -9));
+    for (int l = 0; l < NUM_LAYERS; l++)
+      stage_layer(3, l, 1 + 31 * (l ^ 5));
+    stage_layer(4, 12, 7);
+    stage_layer(4, 15, 7);
+    stage_near_threshold(16, 2000);
+    stage.push_back(end_word());
+    queue_stage(PACK_RANDOM, 0, 10);
+    $display("[edge %0d] shower_max event 4 queued: LENGTH_THRESHOLD 0", edge_count);
+
+    // Event 5: random LENGTH_THRESHOLD in the closing cycle, clusters around it
+    threshold = random_range(1, 32766);
+    stage_near_threshold(0, threshold);
+    queue_stage(PACK_RANDOM);
+    end_lane = random_range(0, 3);
+    for (int l = 0; l < 4; l++)
+      closing[l] = (l == end_lane) ? end_word() : config_word(ADDRESS_LENGTH_THRESHOLD, threshold);
+    queue_beat(4'b1111, closing[0], closing[1], closing[2], closing[3]);
+    $display("[edge %0d] shower_max event 5 queued: LENGTH_THRESHOLD %0d in the closing cycle, end of event on lane %0d",
+             edge_count, threshold, end_lane);
+    wait_quiet();
+  endtask
+
   initial begin
     clk = 0;
     rst_n = 0;
@@ -1380,6 +1524,7 @@
       "reset_traffic": test_reset_traffic();
       "reset_event": test_reset_event();
       "random": test_random();
+      "shower_max": test_shower_max();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
