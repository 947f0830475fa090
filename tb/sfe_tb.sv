// Danville-SFE top-level testbench

`timescale 1ns / 1ps

module sfe_tb;
  import sfe_model_pkg::*;

  // Bounds from the specification
  localparam int FEATURE_LATENCY_MAX = 192;
  localparam int SLOT_MAX = 477;
  localparam real CELLS_PER_CYCLE_MIN = 3.0;
  localparam int FEATURE_SPACING = 4;
  localparam int SWEEP_ADDRESSES = 128;
  localparam int MAX_ERRORS = 5;
  localparam int STALL_LIMIT = 1500;
  localparam int NUM_BANKS = 8;

  // Rise of lane_ready from the Readout and Reset sections of the Danville-SFE
  // specification: edges after the one that puts the first feature word of an
  // event on the port, and after the first edge that samples rst_n high
  localparam int READY_AFTER_FIRST_WORD = 103;
  localparam int READY_AFTER_RESET = 136;

  // Sigma rounding steps lie at v = (2k + 1)^2 * 2^14 for the sigma field k to k + 1
  localparam int STEP_ENERGY = 131072;
  localparam int STEP_SEARCH = 131071;
  localparam int STEP_WINDOW = 8;

  // Two-cell energies whose reciprocal hangs on the partial remainder of the
  // fourth quotient stage to within 256 units
  localparam int DIVIDER_SPLITS [8][2] = '{'{8246, 19900}, '{24767, 23615}, '{9472, 1049}, '{14075, 364},
                                          '{15443, 18460}, '{527, 19340}, '{19757, 4434}, '{6581, 536}};

  localparam int PACK_FULL = 0;
  localparam int PACK_RANDOM = 1;
  localparam int PACK_LANE = 2;

  logic clk;
  logic rst_n;
  logic [3:0] lane_valid;
  logic [163:0] lane_data;
  logic lane_ready;
  logic feature_valid;
  logic [71:0] feature_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_ready(lane_ready),
    .feature_valid(feature_valid),
    .feature_data(feature_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  int period_ps;
  int max_cycles;
  longint unsigned random_state;

  // Time base
  int edge_count;
  realtime last_edge_time;
  logic [73:0] early_outputs;
  int errors;
  bit finishing;

  // Bench copy of the reset synchronizer
  bit sync_first;
  bit sync_second;
  bit block_in_reset;
  bit armed;
  int first_reset_edge;
  int reset_start_edge;
  int reset_end_edge;
  int reset_seen_high_edge;
  int resets_started;

  // Sender
  typedef struct packed {
    bit reset_here;
    logic [3:0] valid;
    logic [163:0] data;
  } beat_t;
  beat_t beat_queue[$];
  beat_t port_beat;
  bit beat_on_port;
  bit junk_when_stalled;
  bit hold_when_stalled;
  logic [40:0] held_word;
  real hook_fall_fraction;
  logic [40:0] stage[$];

  // Scoreboard
  typedef struct packed {
    logic [71:0] word;
    int event_id;
    int index;
    int end_edge;
  } expected_t;
  sfe_model model;
  expected_t expected[$];
  bit ready_previous;
  bit ready_seen_after_reset;
  bit word_held;
  logic [71:0] last_word;
  int ready_low_until;
  int ready_due_edge;
  int first_word_edge;
  int last_progress_edge;
  int last_feature_edge;
  int words_seen;
  int event_first_edge;
  int event_cells;
  int events_closed;
  int events_checked;
  int slot_first_edge;
  bit slot_pending;
  int slot_max;
  int latency_max;
  real ratio_sum;
  int ratio_count;

  // Crossbar model
  bit crossbar_known;
  bit crossbar_open;
  bit crossbar_advance;
  bit [3:0] crossbar_l0_cell;
  bit [3:0] crossbar_l1_valid;
  bit [3:0] crossbar_l2_valid;
  int crossbar_l0_bank [4];
  int crossbar_l1_bank [4];
  int crossbar_l2_bank [4];
  int crossbar_occupancy [4][NUM_BANKS];
  int crossbar_last_served [NUM_BANKS];

  // Random numbers, independent of the simulator's seed
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic logic [40:0] random_bits41();
    return {next_random(), next_random()};
  endfunction

  // Errors and the verdict
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at edge %0d: %s", edge_count, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (finishing)
      return;
    finishing = 1;
    if (events_checked > 0)
      $display("FIGURE last_feature_cycles %0d", latency_max);
    if (test_name == "workload") begin
      real cells_per_cycle;
      cells_per_cycle = (ratio_count > 0) ? ratio_sum / ratio_count : 0.0;
      $display("FIGURE cells_per_cycle %.3f", cells_per_cycle);
      $display("FIGURE slot_cycles %0d", slot_max);
      if (errors == 0 && cells_per_cycle < CELLS_PER_CYCLE_MIN) begin
        errors++;
        $display("BENCH FAIL: %.3f cells a cycle, below %.1f", cells_per_cycle, CELLS_PER_CYCLE_MIN);
      end
      if (errors == 0 && slot_max > SLOT_MAX) begin
        errors++;
        $display("BENCH FAIL: slot of %0d cycles, above %0d", slot_max, SLOT_MAX);
      end
    end
    $display("%s: %0d events checked, %0d resets, %0d cycles, %0d errors",
             test_name, events_checked, resets_started, edge_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Lane word builders
  function automatic logic [40:0] random_cell();
    return cell_word(random_range(0, 31), random_range(0, 31), random_range(0, 32767),
                     next_random() % 2 == 1, random_range(-32, 31), random_range(-32, 31));
  endfunction

  function automatic logic [40:0] reserved_word();
    int kind;
    logic [40:0] word;
    kind = random_range(0, 4);
    word = random_bits41();
    word[40:38] = (kind == 0) ? 3'd0 : 3'(kind + 3);
    return word;
  endfunction

  function automatic logic [40:0] random_config();
    int address;
    address = (next_random() % 4 == 0) ? random_range(34, 1023) : random_range(0, 33);
    return {TYPE_CONFIG, 10'(address), 15'(random_range(0, 32767)), 13'(next_random())};
  endfunction

  function automatic logic [40:0] retyped(logic [40:0] word, logic [2:0] kind);
    return {kind, word[37:0]};
  endfunction

  function automatic logic [40:0] junk_word();
    logic [40:0] word;
    word = random_bits41();
    if (next_random() % 2 == 0)
      word[40:38] = 3'(random_range(1, 3));
    return word;
  endfunction

  // Clock from +period_ns
  task automatic clock_loop();
    int low_ps;
    int high_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
    end
  endtask

  // Run one cycle: count the edge, drive at 20 %, sample at 75 %
  task automatic cycle_loop();
    forever begin
      @(posedge clk);
      edge_count++;
      last_edge_time = $realtime;
      track_reset();
      if (edge_count > max_cycles) begin
        fail($sformatf("watchdog: %0d cycles", max_cycles));
        finish_bench();
      end
      if (armed && (beat_queue.size() > 0 || expected.size() > 0)
          && edge_count - last_progress_edge > STALL_LIMIT) begin
        fail($sformatf("no transfer and no feature word for %0d cycles (lane_ready %0b)",
                       STALL_LIMIT, lane_ready));
        finish_bench();
      end
      #(period_ps * 0.2 / 1000.0);
      early_outputs = {lane_ready, feature_valid, feature_data};
      drive_lanes();
      #(period_ps * 0.55 / 1000.0);

      // Outputs change only after a rising edge, whatever the inputs and rst_n do
      if (armed && {lane_ready, feature_valid, feature_data} !== early_outputs)
        fail("an output changed inside the cycle, after the lanes or rst_n changed");
      sample_ports();
    end
  endtask

  // Follow the two synchronizer stages at every rising edge
  task automatic track_reset();
    bit was_in_reset;
    bit was_low;
    was_in_reset = block_in_reset;
    was_low = !sync_first;
    sync_second = sync_first;
    sync_first = rst_n;
    block_in_reset = !sync_second;
    if (was_low && sync_first) begin
      reset_seen_high_edge = edge_count;
      ready_due_edge = edge_count + READY_AFTER_RESET;
    end
    if (block_in_reset && !was_in_reset) begin
      reset_start_edge = edge_count;
      ready_due_edge = -1;
      resets_started++;
      if (first_reset_edge < 0)
        first_reset_edge = edge_count;
      $display("[edge %0d] reset asserted inside the block", edge_count);
    end
    if (!block_in_reset && was_in_reset) begin
      reset_end_edge = edge_count;
      $display("[edge %0d] reset released inside the block", edge_count);
    end
  endtask

  // Sender: retire what transferred at this edge, then show the next beat
  task automatic drive_lanes();
    if (beat_on_port && beat_queue.size() > 0) begin
      if (port_beat.valid == 0 || ready_previous)
        void'(beat_queue.pop_front());
    end
    beat_on_port = 0;

    if (hold_when_stalled && !lane_ready) begin
      lane_valid = 4'b0001;
      lane_data = {random_bits41(), random_bits41(), random_bits41(), held_word};
    end else if (beat_queue.size() == 0) begin
      lane_valid = 4'b0000;
      lane_data = {random_bits41(), random_bits41(), random_bits41(), random_bits41()};
    end else if (junk_when_stalled && !lane_ready) begin
      lane_valid = 4'(next_random());
      lane_data = {junk_word(), junk_word(), junk_word(), junk_word()};
    end else begin
      port_beat = beat_queue[0];
      beat_on_port = 1;
      lane_valid = port_beat.valid;
      lane_data = port_beat.data;
      if (port_beat.reset_here) begin
        beat_queue[0].reset_here = 0;
        fork
          reset_pulse((hook_fall_fraction - 0.2) * period_ps / 1000.0, 0.5);
        join_none
      end
    end
  endtask

  // Drop every beat not yet transferred
  task automatic sender_flush();
    beat_queue.delete();
    beat_on_port = 0;
  endtask

  // Minimum reset: rst_n low for exactly four rising edges
  task automatic reset_pulse(real delay_ns, real rise_fraction);
    #(delay_ns);
    rst_n = 0;
    $display("[edge %0d] rst_n falls %.0f ps after the edge", edge_count,
             ($realtime - last_edge_time) * 1000.0);
    repeat (4) @(posedge clk);
    #(rise_fraction * period_ps / 1000.0);
    rst_n = 1;
    $display("[edge %0d] rst_n rises after 4 rising edges low", edge_count);
  endtask

  // Start a reset at a fraction of the current cycle
  task automatic reset_now(real fraction);
    reset_pulse(fraction * period_ps / 1000.0, 0.35 + 0.5 * fraction);
  endtask

  // Monitor and scoreboard at 75 % of the cycle
  task automatic sample_ports();
    check_features();

    if (reset_start_edge == edge_count) begin
      if (expected.size() > 0)
        $display("[edge %0d] reset drops %0d feature words not yet sent", edge_count, expected.size());
      expected.delete();
      model.reset();
      ready_seen_after_reset = 0;
      word_held = 0;
      event_first_edge = -1;
      event_cells = 0;
      slot_pending = 0;
      armed = 1;
      last_progress_edge = edge_count;
    end

    if (armed) begin
      assert (!(block_in_reset && lane_ready))
      else fail("lane_ready high while the block is in reset");
      assert (!(edge_count <= ready_low_until && lane_ready))
      else fail($sformatf("lane_ready high before edge %0d (end of event and sweep)",
                          ready_low_until + 1));
      check_ready_rise();
      if (lane_ready && !ready_previous && reset_end_edge > reset_start_edge && !ready_seen_after_reset) begin
        ready_seen_after_reset = 1;
        $display("[edge %0d] lane_ready rises %0d cycles after rst_n is sampled high", edge_count,
                 edge_count - reset_seen_high_edge);
      end else if (lane_ready && !ready_previous && first_word_edge >= 0) begin
        $display("[edge %0d] lane_ready rises %0d cycles after the first feature word", edge_count,
                 edge_count - first_word_edge);
      end
      if (lane_ready)
        first_word_edge = -1;
      if (lane_ready && !ready_previous && slot_pending) begin
        int slot;
        slot = edge_count - slot_first_edge + 1;
        slot_pending = 0;
        if (slot > slot_max)
          slot_max = slot;
      end
      if (lane_ready && lane_valid != 0)
        record_transfer();
    end
    check_crossbar();
    ready_previous = lane_ready;
  endtask

  task automatic crossbar_reset();
    crossbar_known = 1;
    crossbar_open = 0;
    crossbar_advance = 0;
    crossbar_l0_cell = '0;
    crossbar_l1_valid = '0;
    crossbar_l2_valid = '0;
    for (int lane = 0; lane < 4; lane++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        crossbar_occupancy[lane][bank] = 0;
    for (int bank = 0; bank < NUM_BANKS; bank++)
      crossbar_last_served[bank] = 3;
  endtask

  // Step the queues, arbiters and advance enable of the Crossbar section.
  // The ready register loads the same enable while an event is open, so
  // lane_ready is high only with the enable, and with it once the event has
  // opened, until the end-of-event transfer.
  task automatic check_crossbar();
    int occupancy_next [4][NUM_BANKS];
    bit advance_next;
    bit end_transfer;
    if (block_in_reset) begin
      crossbar_reset();
      return;
    end
    if (!crossbar_known)
      return;

    // compare lane_ready with the enable
    if (lane_ready && !crossbar_advance)
      fail("lane_ready high in a cycle in which the crossbar queues do not advance");
    if (crossbar_open && crossbar_advance && !lane_ready)
      fail("lane_ready low in an open event while the crossbar queues advance");

    // push the L2 words
    occupancy_next = crossbar_occupancy;
    for (int lane = 0; lane < 4; lane++)
      if (crossbar_advance && crossbar_l2_valid[lane])
        occupancy_next[lane][crossbar_l2_bank[lane]]++;

    // pop one queue a bank, the lane after the last one served first
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int offset = 1; offset <= 4; offset++) begin
        int lane;
        lane = (crossbar_last_served[bank] + offset) % 4;
        if (crossbar_occupancy[lane][bank] != 0) begin
          occupancy_next[lane][bank]--;
          crossbar_last_served[bank] = lane;
          break;
        end
      end
    end

    // advance when the word that L2 will hold has room in every lane
    advance_next = 1;
    for (int lane = 0; lane < 4; lane++) begin
      bit next_valid;
      int next_bank;
      next_valid = crossbar_advance ? crossbar_l1_valid[lane] : crossbar_l2_valid[lane];
      next_bank = crossbar_advance ? crossbar_l1_bank[lane] : crossbar_l2_bank[lane];
      if (next_valid && occupancy_next[lane][next_bank] == 2)
        advance_next = 0;
    end
    crossbar_occupancy = occupancy_next;

    // move the lane stages
    end_transfer = 0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [40:0] word;
      word = lane_data[41 * lane +: 41];
      if (lane_ready && lane_valid[lane] && word[40:38] == TYPE_END)
        end_transfer = 1;
      if (crossbar_advance) begin
        crossbar_l2_valid[lane] = crossbar_l1_valid[lane];
        crossbar_l2_bank[lane] = crossbar_l1_bank[lane];
        crossbar_l1_valid[lane] = crossbar_l0_cell[lane];
        crossbar_l1_bank[lane] = crossbar_l0_bank[lane];
        crossbar_l0_cell[lane] = lane_ready && lane_valid[lane] && word[40:38] == TYPE_CELL;
        crossbar_l0_bank[lane] = int'(word[32:28]) % NUM_BANKS;
      end
    end
    crossbar_advance = advance_next;
    if (lane_ready)
      crossbar_open = 1;
    if (end_transfer)
      crossbar_open = 0;
  endtask

  // lane_ready stays low up to its due cycle and is high in it
  task automatic check_ready_rise();
    if (ready_due_edge < 0)
      return;
    if (edge_count < ready_due_edge && lane_ready)
      fail($sformatf("lane_ready high %0d cycles before it is due", ready_due_edge - edge_count));
    if (edge_count == ready_due_edge) begin
      if (!lane_ready)
        fail("lane_ready still low in the cycle it is due to rise");
      ready_due_edge = -1;
    end
  endtask

  task automatic check_features();
    expected_t head;
    if (!armed || edge_count <= first_reset_edge)
      return;

    // Deadline of the oldest event
    if (expected.size() > 0 && edge_count - expected[0].end_edge + 1 > FEATURE_LATENCY_MAX) begin
      fail($sformatf("event %0d: feature word %0d not sent %0d cycles after its end of event",
                     expected[0].event_id, expected[0].index, FEATURE_LATENCY_MAX));
      expected.delete();
    end

    // The output register loads only with a word, so the data holds in between
    if (!feature_valid) begin
      if (word_held && feature_data !== last_word)
        fail($sformatf("feature_data changed without feature_valid: %s", feature_text(feature_data)));
      return;
    end
    last_progress_edge = edge_count;
    if (expected.size() == 0) begin
      fail($sformatf("feature word with none expected: %s", feature_text(feature_data)));
      return;
    end

    head = expected.pop_front();
    words_seen++;
    if (head.index == 0) begin
      first_word_edge = edge_count;
      if (!block_in_reset)
        ready_due_edge = edge_count + READY_AFTER_FIRST_WORD;
    end
    word_held = 1;
    last_word = feature_data;
    if (feature_data !== head.word)
      fail($sformatf("event %0d word %0d\n  seen     %s\n  expected %s", head.event_id, head.index,
                     feature_text(feature_data), feature_text(head.word)));
    if (head.index > 0 && edge_count - last_feature_edge != FEATURE_SPACING)
      fail($sformatf("event %0d word %0d came %0d cycles after the previous word, not %0d",
                     head.event_id, head.index, edge_count - last_feature_edge, FEATURE_SPACING));
    last_feature_edge = edge_count;
    if (head.index == NUM_CLUSTERS - 1) begin
      int latency;
      latency = edge_count - head.end_edge + 1;
      if (latency > latency_max)
        latency_max = latency;
      events_checked++;
      $display("[edge %0d] event %0d: 32 feature words checked, last one %0d cycles after the end of event",
               edge_count, head.event_id, latency);
    end
  endtask

  // Words that transfer at the next edge
  task automatic record_transfer();
    logic [71:0] words [NUM_CLUSTERS];
    int transfer_edge;
    transfer_edge = edge_count + 1;
    last_progress_edge = edge_count;
    if (event_first_edge < 0)
      event_first_edge = transfer_edge;
    for (int lane = 0; lane < 4; lane++)
      if (lane_valid[lane] && lane_data[41 * lane + 38 +: 3] == TYPE_CELL)
        event_cells++;

    if (model.transfer(lane_valid, lane_data, words)) begin
      int cycles;
      cycles = transfer_edge - event_first_edge + 1;
      for (int c = 0; c < NUM_CLUSTERS; c++)
        expected.push_back('{word: words[c], event_id: events_closed, index: c, end_edge: transfer_edge});
      $display("[edge %0d] event %0d closed: %0d cells in %0d cycles", transfer_edge, events_closed,
               event_cells, cycles);
      if (event_cells > 0) begin
        ratio_sum += real'(event_cells) / cycles;
        ratio_count++;
      end
      slot_first_edge = event_first_edge;
      slot_pending = 1;
      if (ready_low_until < transfer_edge + SWEEP_ADDRESSES)
        ready_low_until = transfer_edge + SWEEP_ADDRESSES;
      events_closed++;
      event_first_edge = -1;
      event_cells = 0;
    end
  endtask

  // Queue helpers
  task automatic queue_beat(logic [3:0] valid, logic [40:0] w0, logic [40:0] w1, logic [40:0] w2,
                            logic [40:0] w3, bit reset_here = 0);
    beat_t beat;
    beat.reset_here = reset_here;
    beat.valid = valid;
    beat.data = {w3, w2, w1, w0};
    for (int lane = 0; lane < 4; lane++)
      if (!valid[lane])
        beat.data[41 * lane +: 41] = random_bits41();
    beat_queue.push_back(beat);
  endtask

  task automatic queue_gap(int cycles);
    repeat (cycles) queue_beat(4'b0000, '0, '0, '0, '0);
  endtask

  // Pack the staged words into beats; an end of event ends its beat
  task automatic queue_stage(int mode, int lane = 0, int gap_percent = 0);
    int index;
    index = 0;
    while (index < stage.size()) begin
      logic [3:0] mask;
      logic [3:0] valid;
      logic [40:0] word [4];
      case (mode)
        PACK_FULL: mask = 4'b1111;
        PACK_RANDOM: mask = 4'(random_range(1, 15));
        default: mask = 4'(1 << lane);
      endcase
      valid = 4'b0000;
      for (int l = 0; l < 4; l++) begin
        word[l] = random_bits41();
        if (mask[l] && index < stage.size() && !(valid != 0 && word_is_end(stage[index - 1]))) begin
          word[l] = stage[index];
          valid[l] = 1;
          index++;
        end
      end
      queue_beat(valid, word[0], word[1], word[2], word[3]);
      if (gap_percent > 0 && random_range(1, 100) <= gap_percent)
        queue_gap(random_range(1, 3));
    end
    stage.delete();
  endtask

  function automatic bit word_is_end(logic [40:0] word);
    return word[40:38] == TYPE_END;
  endfunction

  // Waits
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_sender_empty();
    while (beat_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_cells(int cells);
    while (event_cells < cells)
      @(posedge clk);
  endtask

  task automatic wait_event_closed(int event_id);
    while (events_closed <= event_id)
      @(posedge clk);
  endtask

  task automatic wait_reset_started(int count);
    while (resets_started < count)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic wait_quiet();
    int idle;
    idle = 0;
    while (beat_queue.size() > 0 || expected.size() > 0 || event_first_edge >= 0 || !lane_ready
           || block_in_reset) begin
      @(posedge clk);
      idle = (beat_queue.size() > 0 || expected.size() > 0) ? 0 : idle + 1;
      if (idle > 600) begin
        fail("lane_ready stays low after the last event");
        finish_bench();
      end
    end
    wait_cycles(16);
  endtask

  // Reset inside a test: let the reset act, then drop the rest of the event
  task automatic reset_and_flush(real fraction);
    int count;
    count = resets_started;
    fork
      reset_now(fraction);
    join_none
    wait_reset_started(count + 1);
    sender_flush();
  endtask

  // Random event of cells, packed four to a beat, closed by one end-of-event beat
  task automatic queue_random_event(int cells, int mode = PACK_FULL, int gap_percent = 0);
    repeat (cells) stage.push_back(random_cell());
    stage.push_back(end_word());
    queue_stage(mode, 0, gap_percent);
  endtask

  // Configuration that changes first layer, length and core fraction
  task automatic queue_random_config();
    for (int l = 0; l < NUM_LAYERS; l++)
      if (next_random() % 2 == 0)
        stage.push_back(config_word(l, random_range(0, 40000) % 32768));
    stage.push_back(config_word(ADDRESS_LENGTH_THRESHOLD, random_range(0, 20000)));
    stage.push_back(config_word(ADDRESS_CORE_LAST_LAYER, random_range(0, 32767)));
    queue_stage(PACK_FULL);
  endtask

  // Sustained random-layer events, all four lanes valid in every cycle
  task automatic test_workload();
    for (int n = 0; n < 6; n++) begin
      logic [40:0] closing [4];
      int end_lane;
      repeat (900) stage.push_back(random_cell());
      queue_stage(PACK_FULL);

      // Closing beat: spare lanes carry configuration or reserved words
      end_lane = random_range(0, 3);
      for (int l = 0; l < 4; l++) begin
        if (l == end_lane)
          closing[l] = end_word();
        else if (next_random() % 2 == 0)
          closing[l] = config_word(random_range(0, 33), random_range(0, 24000));
        else
          closing[l] = reserved_word();
      end
      queue_beat(4'b1111, closing[0], closing[1], closing[2], closing[3]);
      $display("[edge %0d] event %0d queued: 900 cells", edge_count, n);
    end
    wait_quiet();
  endtask

  // Same-entry updates in every bank, with bubbles and two-back matches
  task automatic test_forwarding();
    string patterns [2];
    patterns[0] = "XXXX-XYX--X-X---X--XYYXXXYXZYXYZZX-YX-WXW";
    patterns[1] = "X-X-XX--XYXYX---XZXWXX-X-YXY-XXXZZXXX";
    for (int round = 0; round < 3; round++) begin
      string pattern;
      int length;
      logic [40:0] slot_word [4][128];
      bit slot_valid [4][128];

      pattern = (round < 2) ? patterns[round] : "";
      length = (round < 2) ? pattern.len() : 48;

      // Lane i works on bank i, then bank i + 4
      for (int lane = 0; lane < 4; lane++) begin
        for (int phase = 0; phase < 2; phase++) begin
          int bank;
          bank = lane + 4 * phase;
          for (int i = 0; i < length; i++) begin
            int cluster;
            int layer;
            byte symbol;
            cluster = bank;
            layer = bank;
            if (round == 2) begin
              // Random pattern in the last round
              case (random_range(0, 5))
                0: symbol = "-";
                1: symbol = "Y";
                2: symbol = "Z";
                default: symbol = "X";
              endcase
            end else begin
              symbol = pattern[i];
            end
            case (symbol)
              "Y": layer = bank + 8;
              "Z": cluster = bank + 8;
              "W": layer = bank + 16;
              default: ;
            endcase
            slot_valid[lane][phase * length + i] = symbol != "-";
            slot_word[lane][phase * length + i] = cell_word(cluster + 16 * (round % 2), layer,
                                                            random_range(200, 6000), next_random() % 2 == 1,
                                                            random_range(-32, 31), random_range(-32, 31));
          end
        end
      end
      for (int i = 0; i < 2 * length; i++)
        queue_beat({slot_valid[3][i], slot_valid[2][i], slot_valid[1][i], slot_valid[0][i]},
                   slot_word[0][i], slot_word[1][i], slot_word[2][i], slot_word[3][i]);

      // Four lanes on one entry, then two entries of one bank
      repeat (6) begin
        for (int l = 0; l < 4; l++)
          stage.push_back(cell_word(20 + round, 5, random_range(200, 6000), 1, random_range(-32, 31),
                                    random_range(-32, 31)));
      end
      repeat (6) begin
        for (int l = 0; l < 4; l++)
          stage.push_back(cell_word(24 + round, (l < 2) ? 6 : 14, random_range(200, 6000), 0,
                                    random_range(-32, 31), random_range(-32, 31)));
      end
      queue_stage(PACK_FULL);
      for (int i = 0; i < 12; i++) begin
        stage.push_back(cell_word(28 + round, (i % 3 == 0) ? 7 : 15, random_range(200, 6000), 1,
                                  random_range(-32, 31), random_range(-32, 31)));
        queue_stage(PACK_LANE, i % 4);
        if (i % 5 == 4)
          queue_gap(1);
      end
      queue_gap(round);
      stage.push_back(end_word());
      queue_stage(PACK_LANE, round);
      $display("[edge %0d] forwarding round %0d queued", edge_count, round);
    end

    // The first updates of an event meet the addresses that the last event left in B1 and S
    for (int round = 0; round < 3; round++) begin
      for (int half = 0; half < 2; half++) begin
        for (int order = 0; order < 2; order++) begin
          if (round < 2 && order == 0)
            continue;
          for (int lane = 0; lane < 4; lane++)
            stage.push_back(cell_word((order == 0) ? 12 : 11, 4 * half + lane, random_range(3000, 6000),
                                      next_random() % 2 == 1, random_range(-32, 31), random_range(-32, 31)));
          queue_stage(PACK_FULL);
        end
      end
      queue_beat(4'b0001, end_word(), '0, '0, '0);
      $display("[edge %0d] carry round %0d queued", edge_count, round);
    end
    wait_quiet();
  endtask

  // Words to one bank, sent until the queues fill
  task automatic queue_one_bank(int bank, int beats, int energy_max, bit one_entry = 0);
    repeat (4 * beats) begin
      int cluster;
      int layer;
      cluster = one_entry ? 9 : random_range(0, 31);
      layer = one_entry ? bank : bank + 8 * random_range(0, 3);
      stage.push_back(cell_word(cluster, layer, random_range(0, energy_max), next_random() % 2 == 1,
                                random_range(-32, 31), random_range(-32, 31)));
    end
    queue_stage(PACK_FULL);
  endtask

  // Worst drain, and next-event words held on the port while lane_ready is low
  task automatic test_contention();
    // Event 0: bank 0 full up to the end of event
    queue_one_bank(0, 40, 5000);
    queue_beat(4'b1111, cell_word(1, 0, 3000, 1, 5, -5), cell_word(2, 8, 3000, 0, -7, 7),
               cell_word(3, 24, 3000, 1, 31, -32), end_word());

    // Event 1 waits on the port through the drain and the sweep
    queue_one_bank(5, 30, 5000);
    queue_one_bank(5, 10, 5000, 1);
    queue_beat(4'b1111, cell_word(9, 5, 1000, 1, 1, 1), cell_word(9, 5, 2000, 0, 2, 2), end_word(),
               cell_word(9, 13, 3000, 1, 3, 3));

    // Event 2 with junk on the port whenever lane_ready is low
    queue_one_bank(3, 20, 5000);
    queue_one_bank(7, 20, 5000);
    queue_beat(4'b1000, '0, '0, '0, end_word());
    wait_event_closed(1);
    junk_when_stalled = 1;
    wait_event_closed(2);
    junk_when_stalled = 0;

    // Event 3 is cut by a reset; event 4 waits through the reset and the initialization
    queue_one_bank(2, 30, 5000);
    wait_cells(60);
    reset_and_flush(0.45);
    queue_one_bank(6, 30, 5000);
    queue_beat(4'b0111, cell_word(4, 6, 4000, 1, -3, 3), cell_word(4, 14, 4000, 1, 3, -3), end_word(),
               '0);
    queue_one_bank(1, 12, 5000, 1);
    queue_beat(4'b0001, end_word(), '0, '0, '0);
    wait_quiet();
  endtask

  // Distinct energy for every layer of every cluster; layer (31 ^ c) is the largest of cluster c
  function automatic int distinct_energy(int cluster, int layer);
    return 1 + 31 * ((layer ^ cluster) + 32 * cluster);
  endfunction

  task automatic queue_distinct_cells();
    for (int c = 0; c < NUM_CLUSTERS; c++)
      for (int l = 0; l < NUM_LAYERS; l++)
        stage.push_back(cell_word(c, l, distinct_energy(c, l), next_random() % 2 == 1,
                                  random_range(-32, 31), random_range(-32, 31)));
  endtask

  // Configuration registers and word types
  task automatic test_config();
    // Event 0: default configuration, distinct layer energies
    queue_distinct_cells();
    stage.push_back(end_word());
    queue_stage(PACK_FULL);

    // Event 1: thresholds fall with the layer, so the first layer moves with the cluster
    for (int l = 0; l < NUM_LAYERS; l++) begin
      queue_beat(4'b1111, config_word(l, 100), config_word(l, 7), config_word(100 + l, 0),
                 config_word(l, 31 * 32 * (31 - l)));
    end
    queue_beat(4'b1111, config_word(ADDRESS_LENGTH_THRESHOLD, 12345), reserved_word(),
               config_word(ADDRESS_LENGTH_THRESHOLD, 31 * (32 * 10 + 20)),
               config_word(ADDRESS_CORE_LAST_LAYER, 16'h5A0C));
    queue_beat(4'b1111, config_word(34, 1), config_word(35, 2), config_word(1023, 3), config_word(64, 4));
    queue_distinct_cells();
    queue_stage(PACK_RANDOM);
    queue_beat(4'b1111, cell_word(3, 3, 777, 1, 1, 2), end_word(), cell_word(30, 29, 999, 1, -4, 5),
               {3'd6, 38'h3F_FFFF_FFFF});

    // Event 2: end of event alone
    queue_beat(4'b0100, '0, '0, end_word(), '0);

    // Event 3: few clusters, reserved types, a configuration word in the closing cycle
    queue_beat(4'b1111, retyped(cell_word(5, 5, 5000, 1, 5, 5), 3'd0), retyped(cell_word(5, 6, 6000, 1, 6, 6), 3'd4),
               retyped(cell_word(6, 7, 7000, 1, 7, 7), 3'd5), retyped(cell_word(6, 8, 8000, 1, 8, 8), 3'd7));
    for (int i = 0; i < 20; i++)
      stage.push_back(cell_word(i % 3 == 0 ? 5 : 17, random_range(0, 31), random_range(0, 32767),
                                next_random() % 2 == 1, random_range(-32, 31), random_range(-32, 31)));
    queue_stage(PACK_RANDOM);
    queue_beat(4'b1111, reserved_word(), cell_word(17, 31, 1234, 1, -1, 1),
               config_word(ADDRESS_CORE_LAST_LAYER, 20), end_word());

    // Event 4: several end-of-event words in one cycle, boundary thresholds
    queue_beat(4'b1111, config_word(3, 32767), config_word(4, 499), config_word(5, 500),
               config_word(ADDRESS_LENGTH_THRESHOLD, 32767));
    for (int c = 0; c < 8; c++) begin
      queue_beat(4'b1111, cell_word(c, 3, 20000, 1, 1, 1), cell_word(c, 3, (c < 4) ? 20000 : 12767, 0, -1, -1),
                 cell_word(c, 4 + c % 2, 500, 1, c, -c), cell_word(c, 9, 100 * c, 1, 31, -32));
    end
    queue_beat(4'b1111, end_word(), cell_word(8, 5, 501, 1, 0, 0), end_word(), end_word());

    // Event 5: core energy of layer 0 only, configuration in the first beats
    queue_beat(4'b0011, config_word(ADDRESS_CORE_LAST_LAYER, 0), config_word(ADDRESS_LENGTH_THRESHOLD, 0),
               '0, '0);
    queue_distinct_cells();
    stage.push_back(end_word());
    queue_stage(PACK_RANDOM, 0, 5);

    // Event 6: defaults written back
    queue_beat(4'b0001, config_word(ADDRESS_CORE_LAST_LAYER, 31), '0, '0, '0);
    for (int l = 0; l < NUM_LAYERS; l++)
      stage.push_back(config_word(l, 0));
    queue_random_event(200, PACK_RANDOM);
    wait_quiet();
  endtask

  // Limits of the feature arithmetic
  task automatic test_limits();
    // Event 0: default configuration. It opens with clusters whose core
    // fraction, mean or sigma reads one LSB off when the fourth quotient stage
    // of the reciprocal keeps a remainder 256 off. They go out as full beats,
    // which draw no random numbers, so the rest of the run does not depend on them.
    for (int i = 0; i < 8; i += 2)
      queue_beat(4'b1111, cell_word(16 + i, 2 * i, DIVIDER_SPLITS[i][0], 1, -32, 31),
                 cell_word(16 + i, 2 * i + 1, DIVIDER_SPLITS[i][1], 0, 31, -32),
                 cell_word(17 + i, 2 * i + 2, DIVIDER_SPLITS[i + 1][0], 1, -32, 31),
                 cell_word(17 + i, 2 * i + 3, DIVIDER_SPLITS[i + 1][1], 0, 31, -32));
    stage.push_back(cell_word(0, 0, 100, 0, 3, 0));
    repeat (9) stage.push_back(cell_word(1, 5, 32767, 1, 31, -32));
    stage.push_back(cell_word(2, 4, 3, 1, 0, 0));
    stage.push_back(cell_word(2, 20, 12345, 1, 17, -9));
    stage.push_back(cell_word(3, 7, 20, 0, 1, 0));
    stage.push_back(cell_word(3, 7, 20, 0, -1, 0));
    stage.push_back(cell_word(4, 31, 1, 1, 31, -32));
    stage.push_back(cell_word(5, 3, 0, 1, -32, 31));
    stage.push_back(cell_word(5, 9, 0, 0, 31, -32));
    repeat (8) stage.push_back(cell_word(6, 2, 32767, 0, -20, 20));
    stage.push_back(cell_word(6, 2, 7, 0, 0, 0));
    stage.push_back(cell_word(6, 10, 500, 1, 0, 0));
    stage.push_back(cell_word(9, 12, 1, 0, -32, 31));
    stage.push_back(cell_word(10, 1, 1, 1, -32, 0));
    stage.push_back(cell_word(10, 1, 1, 1, 31, 0));
    stage.push_back(cell_word(11, 0, 32767, 0, -32, -32));
    stage.push_back(cell_word(11, 0, 32767, 0, 31, 31));
    for (int i = 0; i < 40; i++)
      stage.push_back(cell_word(12, i % 32, random_range(0, 3), next_random() % 2 == 1, random_range(-32, 31),
                                random_range(-32, 31)));
    repeat (8) stage.push_back(cell_word(13, 0, 32767, 1, 31, -32));
    stage.push_back(cell_word(13, 0, 6, 1, 31, -32));
    stage.push_back(end_word());
    queue_stage(PACK_RANDOM);

    // Event 1: energy field clamp, CORE_LAST_LAYER from value bits [4:0], thresholds
    queue_beat(4'b1111, config_word(ADDRESS_CORE_LAST_LAYER, 16'h7FE2), config_word(6, 7), config_word(6, 100),
               config_word(3, 50));
    queue_beat(4'b0001, config_word(ADDRESS_LENGTH_THRESHOLD, 60), '0, '0, '0);
    for (int l = 0; l < 5; l++)
      repeat (8) stage.push_back(cell_word(7, l, 32767, 1, 2, -3));
    stage.push_back(cell_word(8, 3, 50, 0, 0, 0));
    stage.push_back(cell_word(8, 6, 200, 0, 0, 0));
    stage.push_back(cell_word(8, 9, 100, 0, 0, 0));
    for (int l = 0; l < NUM_LAYERS; l++)
      repeat (9) stage.push_back(cell_word(14, l, 32767, 1, -32, 31));
    stage.push_back(cell_word(15, 31, 32767, 1, 31, 31));
    stage.push_back(end_word());
    queue_stage(PACK_FULL);

    // Events 2 to 5: sigma steps in r/z, then in phi, narrow clusters, carry chains
    queue_beat(4'b0011, config_word(ADDRESS_CORE_LAST_LAYER, 31), config_word(ADDRESS_LENGTH_THRESHOLD, 0),
               '0, '0);
    queue_sigma_steps(0);
    queue_sigma_steps(1);
    queue_narrow_clusters();
    queue_carry_chains();
    wait_quiet();
  endtask

  // Cells at offset -32 in both directions, then one at offset 1, whose
  // second-moment products add up to value
  task automatic stage_second_moment(int cluster, int layer, int value);
    int units;
    units = value / 32;
    while (units > 0) begin
      int energy;
      energy = (units > 32767) ? 32767 : units;
      stage.push_back(cell_word(cluster, layer, energy, next_random() % 2 == 1, -32, -32));
      units -= energy;
    end
    if (value % 32 != 0)
      stage.push_back(cell_word(cluster, layer, 32 * (value % 32), next_random() % 2 == 1, 1, 1));
  endtask

  // Second-moment sums of one entry brought to ones from bit start to bit 21,
  // then one update of 2^start that carries through to bit 22. Each entry's
  // words stay on one lane, so they reach the bank in order.
  task automatic queue_carry_chains();
    logic [40:0] words [4][$];
    int longest;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      int start;
      int layer;
      start = 5 * (c / 8);
      layer = c % 8 + 8 * ((c / 8 + c) % 4);
      stage_second_moment(c, layer, (1 << 22) - (1 << start));
      stage_second_moment(c, layer, 1 << start);
      foreach (stage[i])
        words[c % 4].push_back(stage[i]);
      stage.delete();
    end

    // Pack the four lanes side by side
    longest = 0;
    for (int lane = 0; lane < 4; lane++)
      if (words[lane].size() > longest)
        longest = words[lane].size();
    for (int i = 0; i < longest; i++) begin
      logic [3:0] valid;
      logic [40:0] word [4];
      for (int lane = 0; lane < 4; lane++) begin
        valid[lane] = i < words[lane].size();
        word[lane] = valid[lane] ? words[lane][i] : random_bits41();
      end
      queue_beat(valid, word[0], word[1], word[2], word[3]);
    end
    queue_beat(4'b0001, end_word(), '0, '0, '0);
  endtask

  // Moment sums of an energy split into cells of at most 32767 at one offset
  function automatic int split_cells(int energy);
    return (energy + 32766) / 32767;
  endfunction

  function automatic int split_energy(int energy, int index);
    return energy / split_cells(energy) + ((index < energy % split_cells(energy)) ? 1 : 0);
  endfunction

  function automatic longint split_first(int energy, int offset);
    longint sum;
    sum = 0;
    for (int i = 0; i < split_cells(energy); i++)
      sum += product_first(split_energy(energy, i), offset);
    return sum;
  endfunction

  function automatic longint split_second(int energy, int offset);
    longint sum;
    sum = 0;
    for (int i = 0; i < split_cells(energy); i++)
      sum += product_second(split_energy(energy, i), offset);
    return sum;
  endfunction

  // Energy at offset + 1 that puts the variance of a two-offset cluster on a
  // sigma step, on the asked side if it can, else on the other side; -1 when
  // none is found. Means within about 10 of zero have no split below a step.
  function automatic int step_split(int offset, bit above);
    int start;
    int other_side;
    start = random_range(1, STEP_ENERGY - 1);
    other_side = -1;
    for (int i = 0; i < STEP_SEARCH; i++) begin
      int high;
      longint variance;
      high = 1 + (start + i * 7919) % (STEP_ENERGY - 1);
      variance = moment_variance(STEP_ENERGY, split_first(STEP_ENERGY - high, offset) + split_first(high, offset + 1),
                                 split_second(STEP_ENERGY - high, offset) + split_second(high, offset + 1));
      for (int k = 0; k < 2; k++) begin
        longint step;
        step = longint'((2 * k + 1) * (2 * k + 1)) << 14;
        if (variance >= step - STEP_WINDOW && variance < step + STEP_WINDOW) begin
          if ((variance >= step) == above)
            return high;
          if (other_side < 0)
            other_side = high;
        end
      end
    end
    return other_side;
  endfunction

  // Stage the cells of one energy split, moving offset along r/z or phi
  task automatic stage_split(int cluster, int energy, int offset, int other, bit phi);
    for (int i = 0; i < split_cells(energy); i++)
      stage.push_back(cell_word(cluster, random_range(0, 31), split_energy(energy, i), next_random() % 2 == 1,
                                phi ? other : offset, phi ? offset : other));
  endtask

  // One event of clusters on sigma steps, means across the offset range.
  // An error of a few units in the low bits of the mean square moves such a
  // sigma by one LSB, while a cluster away from a step hides it.
  task automatic queue_sigma_steps(bit phi);
    int placed;
    placed = 0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      int offset;
      int other;
      int high;
      offset = phi ? ((c == NUM_CLUSTERS - 1) ? 0 : 2 * c - 31) : 2 * c - 32;
      other = 2 * random_range(-16, 15) + c % 2;
      high = step_split(offset, c % 2 == 0);
      if (high < 0)
        continue;
      placed++;
      stage_split(c, STEP_ENERGY - high, offset, other, phi);
      stage_split(c, high, offset + 1, other, phi);
    end
    $display("[edge %0d] %s sigma steps: %0d of %0d clusters placed", edge_count, phi ? "phi" : "r/z", placed,
             NUM_CLUSTERS);
    stage.push_back(end_word());
    queue_stage(PACK_RANDOM);
  endtask

  // Narrow clusters around random centres
  task automatic queue_narrow_clusters();
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      int centre_rz;
      int centre_phi;
      centre_rz = random_range(-31, 30);
      centre_phi = random_range(-31, 30);
      repeat (random_range(1, 6))
        stage.push_back(cell_word(c, random_range(0, 31), random_range(1, 32767), next_random() % 2 == 1,
                                  centre_rz + random_range(-1, 1), centre_phi + random_range(-1, 1)));
    end
    stage.push_back(end_word());
    queue_stage(PACK_RANDOM);
  endtask

  // Event whose first layer, length and core fraction depend on the configuration
  task automatic queue_sensitive_event(int cells);
    for (int c = 0; c < NUM_CLUSTERS; c += 3)
      for (int l = 0; l < NUM_LAYERS; l += 5)
        stage.push_back(cell_word(c, l, 1000 * (l + 1), l % 2 == 0, random_range(-32, 31), random_range(-32, 31)));
    repeat (cells) stage.push_back(random_cell());
    stage.push_back(end_word());
    queue_stage(PACK_FULL);
  endtask

  // Resets of minimum length at every stage of an event
  task automatic test_reset_traffic();
    int closed;

    // Mid-event
    queue_random_config();
    queue_random_event(600);
    wait_cells(300);
    reset_and_flush(0.15);
    queue_sensitive_event(150);
    wait_quiet();

    // Drain
    queue_random_config();
    queue_one_bank(4, 30, 5000);
    queue_beat(4'b1111, cell_word(0, 4, 100, 1, 0, 0), cell_word(0, 12, 100, 1, 0, 0), cell_word(0, 20, 100, 1, 0, 0),
               end_word());
    closed = events_closed;
    wait_event_closed(closed);
    wait_cycles(3);
    reset_and_flush(0.45);
    queue_sensitive_event(100);
    wait_quiet();

    // Lanes stalled on one bank when the reset starts, at four phases of the
    // stall. A configuration word waits on lane 0 whenever lane_ready is low,
    // so a word left valid in L0 through the reset would write it after the
    // reset. A cell left there instead would be lost, because the
    // initialization clear takes the macro write port.
    held_word = config_word(ADDRESS_LENGTH_THRESHOLD, 32767);
    for (int phase = 0; phase < 4; phase++) begin
      hold_when_stalled = 1;
      queue_one_bank(0, 30, 5000);
      wait_cells(48);
      wait_cycles(phase);
      reset_and_flush(0.5);
      queue_beat(4'b1111, cell_word(0, 0, 1111 * (phase + 1), 1, 3, -3), cell_word(0, 8, 2000, 0, -2, 2),
                 cell_word(1, 0, 3000, 1, 1, 1), cell_word(0, 16, 400, 1, 5, 5));
      queue_random_event(60);
      wait_quiet();
      hold_when_stalled = 0;
    end

    // Sweep
    queue_random_config();
    queue_random_event(200, PACK_RANDOM);
    closed = events_closed;
    wait_event_closed(closed);
    wait_cycles(20);
    reset_and_flush(0.6);
    queue_sensitive_event(100);
    wait_quiet();

    // Feature output, then again inside the initialization pass
    queue_random_config();
    queue_random_event(300);
    closed = words_seen;
    while (words_seen < closed + 10)
      @(posedge clk);
    reset_and_flush(0.9);
    queue_sensitive_event(50);
    wait_cycles(60);
    reset_and_flush(0.3);
    queue_sensitive_event(50);
    wait_quiet();

    // End of event one cycle before the reset starts, then at the reset edge
    for (int variant = 0; variant < 2; variant++) begin
      int count;
      hook_fall_fraction = (variant == 0) ? 0.55 : 0.85;
      count = resets_started;
      queue_random_config();
      repeat (20) stage.push_back(random_cell());
      queue_stage(PACK_FULL);
      if (variant == 0) begin
        queue_beat(4'b0011, random_cell(), end_word(), '0, '0, 1);
      end else begin
        queue_beat(4'b0011, random_cell(), random_cell(), '0, '0, 1);
        queue_beat(4'b0001, end_word(), '0, '0, '0);
      end
      queue_beat(4'b0001, random_cell(), '0, '0, '0);
      wait_reset_started(count + 1);
      sender_flush();
      queue_sensitive_event(40);
      wait_quiet();
    end
  endtask

  // Reset after half of an event, then a complete new event
  task automatic test_reset_event();
    queue_random_config();
    queue_random_event(900);
    wait_cells(450);
    reset_and_flush(0.7);
    queue_random_event(900);
    wait_quiet();
    queue_random_config();
    queue_random_event(300, PACK_RANDOM);
    wait_quiet();
  endtask

  // Random lane patterns, word types, event sizes and gaps
  task automatic test_random();
    for (int n = 0; n < 14; n++) begin
      int words;
      int focus;
      words = random_range(0, 80);
      focus = random_range(0, 31);
      for (int i = 0; i < words; i++) begin
        int pick;
        pick = random_range(0, 99);
        if (pick < 70) begin
          logic [40:0] chosen;
          chosen = random_cell();
          if (next_random() % 2 == 0)
            chosen[37:33] = 5'(focus);
          stage.push_back(chosen);
        end else if (pick < 82) begin
          stage.push_back(random_config());
        end else begin
          stage.push_back(reserved_word());
        end
      end
      stage.push_back(end_word());
      if (next_random() % 3 == 0)
        stage.push_back(end_word());
      queue_stage(PACK_RANDOM, 0, 20);
      if (next_random() % 2 == 0)
        queue_gap(random_range(1, 40));
      junk_when_stalled = next_random() % 2 == 0;
      wait_event_closed(n);
    end
    junk_when_stalled = 0;
    wait_quiet();
  endtask

  initial begin
    clk = 0;
    rst_n = 0;
    lane_valid = 4'b0000;
    lane_data = '0;
    scan_en = 0;
    scan_in = '0;
    edge_count = 0;
    errors = 0;
    finishing = 0;
    sync_first = 1;
    sync_second = 1;
    block_in_reset = 0;
    armed = 0;
    first_reset_edge = -1;
    reset_start_edge = -1;
    reset_end_edge = -1;
    reset_seen_high_edge = -1;
    resets_started = 0;
    beat_on_port = 0;
    port_beat = '0;
    junk_when_stalled = 0;
    hold_when_stalled = 0;
    held_word = '0;
    hook_fall_fraction = 0.5;
    ready_previous = 0;
    ready_seen_after_reset = 0;
    word_held = 0;
    last_word = '0;
    ready_low_until = 0;
    ready_due_edge = -1;
    first_word_edge = -1;
    last_progress_edge = 0;
    last_feature_edge = 0;
    words_seen = 0;
    event_first_edge = -1;
    event_cells = 0;
    events_closed = 0;
    events_checked = 0;
    slot_first_edge = 0;
    slot_pending = 0;
    slot_max = 0;
    latency_max = 0;
    ratio_sum = 0.0;
    ratio_count = 0;
    crossbar_known = 0;
    model = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(next_random());
    max_cycles = 12000;
    $display("sfe_tb: test %s, seed %0d, period %0d ps", test_name, seed, period_ps);

    fork
      clock_loop();
      cycle_loop();
    join_none

    // Power-up reset
    repeat (6) @(posedge clk);
    #(0.4 * period_ps / 1000.0);
    rst_n = 1;

    case (test_name)
      "workload": test_workload();
      "forwarding": test_forwarding();
      "contention": test_contention();
      "config": test_config();
      "limits": test_limits();
      "reset_traffic": test_reset_traffic();
      "reset_event": test_reset_event();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
