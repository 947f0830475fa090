--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,6 +25,12 @@
   stays low until then;
 - ``feature_data`` holds the last word while ``feature_valid`` is low,
   because the output register loads only with a word;
+- with ``ZERO_SUPPRESS`` at 1 for an event, the word of an empty cluster
+  (total energy 0) loads ``feature_data`` at its cycle with ``feature_valid``
+  low. The bench takes the change of ``feature_data`` as that word and checks
+  it to the bit and 4 cycles after the word before, like any other. An event
+  takes the value in force after its end-of-event transfer cycle, so a write
+  for the next event does not reach the words still leaving;
 - ``lane_ready`` follows the ``advance`` enable of the Crossbar section of
   the specification (depth-2 queues, round-robin arbiters), which the bench
   steps from the transferred words. It is never high without the enable, and
@@ -35,7 +41,10 @@
   the next event closes.
 
 The feature output register takes the reset synchronously, so the bench
-accepts a correct word in the first cycle of a reset and none after it.
+accepts a correct word in the first cycle of a reset and none after it. The
+reset leaves the register at 0, which is the word of an empty cluster 0. When
+the first event after a reset suppresses that word, ``feature_data`` does not
+change, and the bench dates the word 4 cycles before the next one.
 
 A run ends with ``BENCH PASS`` or ``BENCH FAIL``. It stops after five
 errors, after 12,000 cycles, or after 1,500 cycles without a transfer or a
@@ -72,7 +81,9 @@
        one register in one cycle, unmapped addresses, reserved types, empty
        clusters, an empty event, several end-of-event words in one cycle,
        thresholds, ``LENGTH_THRESHOLD`` and ``CORE_LAST_LAYER``, and a
-       distinct energy for every layer of every cluster
+       distinct energy for every layer of every cluster. Its unmapped
+       addresses leave out 34, so the run keeps ``ZERO_SUPPRESS`` at its
+       default
    * - ``+test=limits``
      - one cell E=100 dr=3, nine full-scale cells on one entry, a core
        fraction of 1.0, two cells E=20 at dr=+1 and -1, offsets -32 and +31,
@@ -104,6 +115,19 @@
      - the workload with other random cells
    * - ``+test=random +seed=6``
      - the random run with other choices
+   * - ``+test=zero_suppress +seed=8``
+     - ``ZERO_SUPPRESS`` over eleven events of empty, filled, faint (one cell
+       of energy 1) and zeroed (cells of energy 0 only) clusters, and one
+       event cut by a reset: several lanes writing it in one cycle, the
+       highest winning towards 0 and towards 1; value bit 0 alone; writes to
+       the neighbouring addresses 35, 38, 42, 50, 98, 162, 290 and 546;
+       writes in the closing cycle on lanes above and below the end-of-event
+       word; changes to 0 and to 1 while the last words of the event before
+       still leave; empty clusters 0; a return to 0; a reset in the readout,
+       after which the register reads 0; and a reset in mid-event followed by
+       an event whose suppressed cluster 0 matches the cleared output
+       register. Three events of random writes end it. The run fails unless
+       the register changes at least twice during a readout
 
 Release 1.1 adds an eleventh run, ``+test=shower_max +seed=7``, in the patched
 bench of change 1 (``eco/change1/tb.patch`` and ``design.patch``). Its six
--- a/tb/sfe_tb.sv
+++ b/tb/sfe_tb.sv
@@ -106,6 +106,7 @@
     int event_id;
     int index;
     int end_edge;
+    bit suppressed;
   } expected_t;
   sfe_model model;
   expected_t expected[$];
@@ -113,6 +114,9 @@
   bit ready_seen_after_reset;
   bit word_held;
   logic [71:0] last_word;
+  logic [71:0] previous_data;
+  int words_suppressed;
+  int suppress_writes_in_readout;
   int ready_low_until;
   int ready_due_edge;
   int first_word_edge;
@@ -506,6 +510,10 @@
 
   task automatic check_features();
     expected_t head;
+    logic [71:0] data_before;
+    bit loaded;
+    data_before = previous_data;
+    previous_data = feature_data;
     if (!armed || edge_count <= first_reset_edge)
       return;
 
@@ -516,8 +524,22 @@
       expected.delete();
     end
 
+    // After a reset the output register may already hold the word of an
+    // empty cluster 0. Under ZERO_SUPPRESS that word then loads unseen, and
+    // the next word dates it.
+    if (expected.size() > 1 && expected[0].suppressed && expected[0].index == 0 && !word_held
+        && data_before === expected[0].word && feature_data !== data_before) begin
+      head = expected.pop_front();
+      $display("[edge %0d] event %0d word 0 matches the cleared output register, taken as loaded at edge %0d",
+               edge_count, head.event_id, edge_count - FEATURE_SPACING);
+      take_word(head, edge_count - FEATURE_SPACING, data_before);
+    end
+
+    // A suppressed word loads feature_data with feature_valid low
+    loaded = feature_valid || (expected.size() > 0 && expected[0].suppressed && feature_data !== data_before);
+
     // The output register loads only with a word, so the data holds in between
-    if (!feature_valid) begin
+    if (!loaded) begin
       if (word_held && feature_data !== last_word)
         fail($sformatf("feature_data changed without feature_valid: %s", feature_text(feature_data)));
       return;
@@ -529,24 +551,34 @@
     end
 
     head = expected.pop_front();
+    if (feature_valid && head.suppressed)
+      fail($sformatf("event %0d word %0d: feature_valid high for an empty cluster under ZERO_SUPPRESS: %s",
+                     head.event_id, head.index, feature_text(feature_data)));
+    if (feature_data !== head.word)
+      fail($sformatf("event %0d word %0d\n  seen     %s\n  expected %s", head.event_id, head.index,
+                     feature_text(feature_data), feature_text(head.word)));
+    take_word(head, edge_count, feature_data);
+  endtask
+
+  // Count one feature word, loaded at an edge, and check its spacing
+  task automatic take_word(expected_t head, int load_edge, logic [71:0] seen);
     words_seen++;
+    if (head.suppressed)
+      words_suppressed++;
     if (head.index == 0) begin
-      first_word_edge = edge_count;
+      first_word_edge = load_edge;
       if (!block_in_reset)
-        ready_due_edge = edge_count + READY_AFTER_FIRST_WORD;
+        ready_due_edge = load_edge + READY_AFTER_FIRST_WORD;
     end
     word_held = 1;
-    last_word = feature_data;
-    if (feature_data !== head.word)
-      fail($sformatf("event %0d word %0d\n  seen     %s\n  expected %s", head.event_id, head.index,
-                     feature_text(feature_data), feature_text(head.word)));
-    if (head.index > 0 && edge_count - last_feature_edge != FEATURE_SPACING)
+    last_word = seen;
+    if (head.index > 0 && load_edge - last_feature_edge != FEATURE_SPACING)
       fail($sformatf("event %0d word %0d came %0d cycles after the previous word, not %0d",
-                     head.event_id, head.index, edge_count - last_feature_edge, FEATURE_SPACING));
-    last_feature_edge = edge_count;
+                     head.event_id, head.index, load_edge - last_feature_edge, FEATURE_SPACING));
+    last_feature_edge = load_edge;
     if (head.index == NUM_CLUSTERS - 1) begin
       int latency;
-      latency = edge_count - head.end_edge + 1;
+      latency = load_edge - head.end_edge + 1;
       if (latency > latency_max)
         latency_max = latency;
       events_checked++;
@@ -558,22 +590,54 @@
   // Words that transfer at the next edge
   task automatic record_transfer();
     logic [71:0] words [NUM_CLUSTERS];
+    bit suppressed [NUM_CLUSTERS];
+    bit suppress_before;
+    bit suppress_written;
+    bit closed;
+    int pending;
     int transfer_edge;
     transfer_edge = edge_count + 1;
     last_progress_edge = edge_count;
     if (event_first_edge < 0)
       event_first_edge = transfer_edge;
-    for (int lane = 0; lane < 4; lane++)
-      if (lane_valid[lane] && lane_data[41 * lane + 38 +: 3] == TYPE_CELL)
+    suppress_written = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      logic [40:0] word;
+      word = lane_data[41 * lane +: 41];
+      if (lane_valid[lane] && word[40:38] == TYPE_CELL)
         event_cells++;
+      if (lane_valid[lane] && word[40:38] == TYPE_CONFIG && int'(word[37:28]) == ADDRESS_ZERO_SUPPRESS)
+        suppress_written = 1;
+    end
+
+    suppress_before = model.cfg.zero_suppress;
+    pending = expected.size();
+    closed = model.transfer(lane_valid, lane_data, words, suppressed);
 
-    if (model.transfer(lane_valid, lane_data, words)) begin
+    // Report ZERO_SUPPRESS writes, and count changes made while words still leave
+    if (suppress_written) begin
+      $display("[edge %0d] ZERO_SUPPRESS written, %0d to %0d, %0d feature words still to send", transfer_edge,
+               suppress_before, model.cfg.zero_suppress, pending);
+      if (pending > 0 && suppress_before != model.cfg.zero_suppress)
+        suppress_writes_in_readout++;
+    end
+
+    if (closed) begin
       int cycles;
+      int suppressed_count;
       cycles = transfer_edge - event_first_edge + 1;
-      for (int c = 0; c < NUM_CLUSTERS; c++)
-        expected.push_back('{word: words[c], event_id: events_closed, index: c, end_edge: transfer_edge});
-      $display("[edge %0d] event %0d closed: %0d cells in %0d cycles", transfer_edge, events_closed,
-               event_cells, cycles);
+      suppressed_count = 0;
+      for (int c = 0; c < NUM_CLUSTERS; c++) begin
+        expected.push_back('{word: words[c], event_id: events_closed, index: c, end_edge: transfer_edge,
+                             suppressed: suppressed[c]});
+        suppressed_count += suppressed[c];
+      end
+      if (model.cfg.zero_suppress)
+        $display("[edge %0d] event %0d closed: %0d cells in %0d cycles, ZERO_SUPPRESS on, %0d empty clusters",
+                 transfer_edge, events_closed, event_cells, cycles, suppressed_count);
+      else
+        $display("[edge %0d] event %0d closed: %0d cells in %0d cycles", transfer_edge, events_closed,
+                 event_cells, cycles);
       if (event_cells > 0) begin
         ratio_sum += real'(event_cells) / cycles;
         ratio_count++;
@@ -901,7 +965,7 @@
     queue_beat(4'b1111, config_word(ADDRESS_LENGTH_THRESHOLD, 12345), reserved_word(),
                config_word(ADDRESS_LENGTH_THRESHOLD, 31 * (32 * 10 + 20)),
                config_word(ADDRESS_CORE_LAST_LAYER, 16'h5A0C));
-    queue_beat(4'b1111, config_word(34, 1), config_word(35, 2), config_word(1023, 3), config_word(64, 4));
+    queue_beat(4'b1111, config_word(36, 1), config_word(35, 2), config_word(1023, 3), config_word(64, 4));
     queue_distinct_cells();
     queue_stage(PACK_RANDOM);
     queue_beat(4'b1111, cell_word(3, 3, 777, 1, 1, 2), end_word(), cell_word(30, 29, 999, 1, -4, 5),
@@ -1445,6 +1509,138 @@
     wait_quiet();
   endtask
 
+  // ZERO_SUPPRESS write from value bit 0, with random bits below the value field
+  function automatic logic [40:0] suppress_word(int value, int address = ADDRESS_ZERO_SUPPRESS);
+    return {TYPE_CONFIG, 10'(address), 15'(value), 13'(next_random())};
+  endfunction
+
+  // Clusters of one event: cells of random energy in filled ones, a single
+  // cell of energy 1 in faint ones, cells of energy 0 only in zeroed ones
+  task automatic stage_clusters(logic [31:0] filled, logic [31:0] faint, logic [31:0] zeroed);
+    for (int c = 0; c < NUM_CLUSTERS; c++) begin
+      if (filled[c]) begin
+        repeat (random_range(1, 6))
+          stage.push_back(cell_word(c, random_range(0, 31), random_range(1, 32767), next_random() % 2 == 1,
+                                    random_range(-32, 31), random_range(-32, 31)));
+      end else if (faint[c]) begin
+        stage.push_back(cell_word(c, 0, 1, 0, 0, 0));
+      end else if (zeroed[c]) begin
+        repeat (random_range(1, 3))
+          stage.push_back(cell_word(c, random_range(0, 31), 0, next_random() % 2 == 1, random_range(-32, 31),
+                                    random_range(-32, 31)));
+      end
+    end
+  endtask
+
+  // Empty clusters under ZERO_SUPPRESS
+  task automatic test_zero_suppress();
+    // Event 0: lanes 0 and 1 write 1, lane 3 writes 0 and wins; cluster 0 empty
+    queue_beat(4'b1111, suppress_word(1), suppress_word(32767), cell_word(5, 3, 4000, 1, 2, -2),
+               suppress_word(32766));
+    queue_beat(4'b1111, suppress_word(1, 546), suppress_word(1, 98), suppress_word(1, 35), suppress_word(1, 290));
+    stage_clusters(32'h6D5B_A3F6, 32'h0000_0000, 32'h9020_0C01);
+    stage.push_back(end_word());
+    queue_stage(PACK_RANDOM);
+    $display("[edge %0d] zero_suppress event 0 queued: ZERO_SUPPRESS 0, lane 3 over lanes 0 and 1", edge_count);
+
+    // Event 1: lanes 0 and 1 write 0, lane 2 writes 1 and wins; writes to
+    // neighbouring addresses leave it at 1; cluster 0 and late clusters empty
+    queue_beat(4'b1111, suppress_word(0), suppress_word(2), suppress_word(21845), cell_word(1, 7, 3000, 0, -5, 5));
+    queue_beat(4'b1111, suppress_word(0, 38), suppress_word(0, 42), suppress_word(0, 50), suppress_word(0, 162));
+    stage_clusters(32'h45F3_6E9E, 32'h0000_0000, 32'h2000_0101);
+    stage.push_back(end_word());
+    queue_stage(PACK_RANDOM);
+    $display("[edge %0d] zero_suppress event 1 queued: ZERO_SUPPRESS 1, lane 2 over lanes 0 and 1", edge_count);
+
+    // Event 2: its first beat writes 0 while the last words of event 1 leave;
+    // lane 3 writes 32766 over a 1 on lane 0
+    queue_beat(4'b1111, suppress_word(1), cell_word(9, 12, 20000, 1, 7, 7), cell_word(10, 12, 1500, 0, -7, 0),
+               suppress_word(32766));
+    stage_clusters(32'h2B7C_D9A4, 32'h0000_0000, 32'h4080_0001);
+    stage.push_back(end_word());
+    queue_stage(PACK_RANDOM);
+    $display("[edge %0d] zero_suppress event 2 queued: ZERO_SUPPRESS back to 0 while event 1 leaves", edge_count);
+
+    // Event 3: 1 while the last words of event 2 leave, then 0 from lane 3 of
+    // the closing cycle, above the end of event on lane 1
+    queue_beat(4'b0010, '0, suppress_word(1), '0, '0);
+    stage_clusters(32'h3A6C_B5D3, 32'h0000_0000, 32'h8100_0200);
+    queue_stage(PACK_RANDOM);
+    queue_beat(4'b1111, cell_word(3, 30, 2222, 1, -1, 1), end_word(), suppress_word(1), suppress_word(0));
+    $display("[edge %0d] zero_suppress event 3 queued: ZERO_SUPPRESS 1, then 0 in the closing cycle", edge_count);
+
+    // Event 4: faint clusters read 0 in every field but the cluster and the
+    // energy; 1 from lane 0 of the closing cycle, below the end of event
+    queue_beat(4'b0001, config_word(ADDRESS_LENGTH_THRESHOLD, 32767), '0, '0, '0);
+    stage_clusters(32'h0F00_F00E, 32'h5050_0A50, 32'hA000_0001);
+    queue_stage(PACK_RANDOM);
+    queue_beat(4'b1111, suppress_word(1), cell_word(20, 0, 1, 0, 0, 0), reserved_word(), end_word());
+    $display("[edge %0d] zero_suppress event 4 queued: faint clusters, ZERO_SUPPRESS 1 in the closing cycle",
+             edge_count);
+
+    // Event 5: ZERO_SUPPRESS kept at 1, then a reset in the readout
+    queue_beat(4'b0001, config_word(ADDRESS_LENGTH_THRESHOLD, 0), '0, '0, '0);
+    stage_clusters(32'hB5E2_9A74, 32'h0000_0000, 32'h0A01_0001);
+    stage.push_back(end_word());
+    queue_stage(PACK_RANDOM);
+    $display("[edge %0d] zero_suppress event 5 queued: ZERO_SUPPRESS 1 kept, reset in the readout", edge_count);
+    while (words_seen < 5 * NUM_CLUSTERS + 10)
+      @(posedge clk);
+    reset_and_flush(0.4);
+
+    // Event 6: no write, so the reset value 0 holds for its empty clusters
+    stage_clusters(32'h7B3D_5E6A, 32'h0000_0000, 32'h0400_8001);
+    stage.push_back(end_word());
+    queue_stage(PACK_RANDOM);
+    $display("[edge %0d] zero_suppress event 6 queued: ZERO_SUPPRESS 0 after the reset", edge_count);
+    wait_quiet();
+
+    // An event that writes 1 is cut by a reset
+    queue_beat(4'b1000, '0, '0, '0, suppress_word(1));
+    queue_random_event(200, PACK_FULL);
+    wait_cells(100);
+    reset_and_flush(0.7);
+
+    // Event 7: 1 from the closing cycle; its empty cluster 0 matches the
+    // output register as the reset left it
+    stage_clusters(32'hE6B9_3C5A, 32'h0000_0000, 32'h1000_0201);
+    queue_stage(PACK_RANDOM);
+    queue_beat(4'b0101, end_word(), '0, suppress_word(1), '0);
+    $display("[edge %0d] zero_suppress event 7 queued: ZERO_SUPPRESS 1 in the closing cycle after a reset",
+             edge_count);
+
+    // Events 8 to 10: random clusters and random writes, also in the closing cycle
+    for (int n = 8; n < 11; n++) begin
+      int end_lane;
+      logic [40:0] closing [4];
+      stage_clusters(next_random() & next_random(), next_random() & next_random() & next_random(), next_random());
+      repeat (random_range(0, 2))
+        stage.insert(random_range(0, stage.size()), suppress_word(random_range(0, 32767)));
+      queue_stage(PACK_RANDOM);
+      end_lane = random_range(0, 3);
+      for (int l = 0; l < 4; l++) begin
+        if (l == end_lane)
+          closing[l] = end_word();
+        else if (next_random() % 2 == 0)
+          closing[l] = suppress_word(random_range(0, 32767));
+        else
+          closing[l] = random_cell();
+      end
+      queue_beat(4'b1111, closing[0], closing[1], closing[2], closing[3]);
+      $display("[edge %0d] zero_suppress event %0d queued: random writes, end of event on lane %0d", edge_count, n,
+               end_lane);
+    end
+    wait_quiet();
+
+    // Confirm that the cases took place
+    $display("zero_suppress: %0d feature words with feature_valid low, %0d changes of ZERO_SUPPRESS during a readout",
+             words_suppressed, suppress_writes_in_readout);
+    if (suppress_writes_in_readout < 2)
+      fail("ZERO_SUPPRESS changed fewer than twice while a readout was leaving");
+    if (words_suppressed == 0)
+      fail("no feature word went out with feature_valid low");
+  endtask
+
   initial begin
     clk = 0;
     rst_n = 0;
@@ -1490,6 +1686,9 @@
     latency_max = 0;
     ratio_sum = 0.0;
     ratio_count = 0;
+    previous_data = '0;
+    words_suppressed = 0;
+    suppress_writes_in_readout = 0;
     crossbar_known = 0;
     model = new();
 
@@ -1525,6 +1724,7 @@
       "reset_event": test_reset_event();
       "random": test_random();
       "shower_max": test_shower_max();
+      "zero_suppress": test_zero_suppress();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
