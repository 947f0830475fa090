// Danville-SFE reference model

package sfe_model_pkg;

  localparam int NUM_CLUSTERS = 32;
  localparam int NUM_LAYERS = 32;
  localparam longint ENERGY_MAX = 262143;
  localparam longint MOMENT2_MAX = 8388607;

  localparam logic [2:0] TYPE_CELL = 3'd1;
  localparam logic [2:0] TYPE_END = 3'd2;
  localparam logic [2:0] TYPE_CONFIG = 3'd3;

  localparam int ADDRESS_LENGTH_THRESHOLD = 32;
  localparam int ADDRESS_CORE_LAST_LAYER = 33;

  // Cell fields, bits [37:0] of a lane word
  typedef struct packed {
    logic [4:0] cluster;
    logic [4:0] layer;
    logic [14:0] energy;
    logic core;
    logic signed [5:0] dr;
    logic signed [5:0] dphi;
  } cell_t;

  typedef struct packed {
    logic [31:0][14:0] threshold;
    logic [14:0] length_threshold;
    logic [4:0] core_last_layer;
  } config_t;

  // Decoded feature word
  typedef struct packed {
    logic [4:0] cluster;
    logic [4:0] first_layer;
    logic [4:0] shower_max;
    logic [5:0] length;
    logic [15:0] energy;
    logic [6:0] core_fraction;
    logic signed [6:0] mean_rz;
    logic signed [6:0] mean_phi;
    logic [6:0] sigma_rz;
    logic [6:0] sigma_phi;
  } feature_t;

  function automatic config_t default_config();
    config_t cfg;
    cfg = '0;
    cfg.core_last_layer = 5'd31;
    return cfg;
  endfunction

  // Apply one configuration word; unmapped addresses are dropped
  function automatic config_t write_config(config_t cfg, logic [40:0] word);
    int address;
    logic [14:0] value;
    address = int'(word[37:28]);
    value = word[27:13];
    if (address < NUM_LAYERS)
      cfg.threshold[address] = value;
    else if (address == ADDRESS_LENGTH_THRESHOLD)
      cfg.length_threshold = value;
    else if (address == ADDRESS_CORE_LAST_LAYER)
      cfg.core_last_layer = value[4:0];
    return cfg;
  endfunction

  // Per-cell products, rounded to nearest with ties up
  function automatic longint product_first(longint energy, longint offset);
    return (energy * offset + 1) >>> 1;
  endfunction

  function automatic longint product_second(longint energy, longint offset);
    return (energy * offset * offset + 16) >>> 5;
  endfunction

  function automatic longint sign_extend23(longint value);
    longint field;
    field = value & 64'h7F_FFFF;
    if (field >= 64'sh40_0000)
      field = field - 64'sh80_0000;
    return field;
  endfunction

  function automatic longint saturate(longint value, longint limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    longint trial;
    root = 0;
    for (int b = 30; b >= 0; b--) begin
      trial = root | (64'sd1 << b);
      if (trial * trial <= value)
        root = trial;
    end
    return root;
  endfunction

  // Variance term v = a - m8 * m8 of one moment direction, before the clamp
  function automatic longint moment_variance(longint energy_total, longint first, longint second);
    int shift;
    longint reciprocal;
    longint product;
    longint scaled_mean;
    shift = 0;
    while (((energy_total << shift) >> 22) == 0)
      shift++;
    reciprocal = (64'sd1 << 39) / (energy_total << shift);
    product = (first * (64'sd1 << shift)) * reciprocal;
    scaled_mean = (product + (64'sd1 << 27)) >>> 28;
    return (((second << shift) * reciprocal) >> 14) - scaled_mean * scaled_mean;
  endfunction

  // Feature arithmetic of one cluster from its totals
  function automatic logic [71:0] feature_arithmetic(
      int cluster, longint energy_total, longint core_total,
      longint s1r, longint s1p, longint s2r, longint s2p, bit saturated,
      int first_layer, int shower_max, int length);
    feature_t f;
    int shift;
    longint normalized;
    longint reciprocal;
    longint br, bp, fraction_product;
    longint mean_rz, mean_phi, var_rz, var_phi;
    longint sigma_rz, sigma_phi, core_fraction, energy_field;

    f = '0;
    f.cluster = 5'(cluster);
    if (energy_total == 0)
      return f;

    // Normalize and take the reciprocal
    shift = 0;
    while (((energy_total << shift) >> 22) == 0)
      shift++;
    normalized = energy_total << shift;
    reciprocal = (64'sd1 << 39) / normalized;

    // Products of the normalized sums
    br = (s1r * (64'sd1 << shift)) * reciprocal;
    bp = (s1p * (64'sd1 << shift)) * reciprocal;
    fraction_product = (core_total << shift) * reciprocal;

    // Means
    mean_rz = (br + (64'sd1 << 36)) >>> 37;
    mean_phi = (bp + (64'sd1 << 36)) >>> 37;
    if (mean_rz < -64) mean_rz = -64;
    if (mean_rz > 63) mean_rz = 63;
    if (mean_phi < -64) mean_phi = -64;
    if (mean_phi > 63) mean_phi = 63;

    core_fraction = saturate((fraction_product + (64'sd1 << 31)) >> 32, 127);

    // Variances clamped at zero, then sigmas
    var_rz = moment_variance(energy_total, s1r, s2r);
    var_phi = moment_variance(energy_total, s1p, s2p);
    if (var_rz < 0) var_rz = 0;
    if (var_phi < 0) var_phi = 0;
    sigma_rz = saturate((isqrt(var_rz) + 128) >> 8, 127);
    sigma_phi = saturate((isqrt(var_phi) + 128) >> 8, 127);

    energy_field = saturate((energy_total + 15) >> 4, 65534);

    f.first_layer = 5'(first_layer);
    f.shower_max = 5'(shower_max);
    f.length = 6'(length);
    if (saturated) begin
      f.energy = 16'hFFFF;
    end else begin
      f.energy = 16'(energy_field);
      f.core_fraction = 7'(core_fraction);
      f.mean_rz = 7'(mean_rz);
      f.mean_phi = 7'(mean_phi);
      f.sigma_rz = 7'(sigma_rz);
      f.sigma_phi = 7'(sigma_phi);
    end
    return f;
  endfunction

  // Bank entries, readout totals and feature words of one event
  function automatic void event_features(input config_t cfg, input cell_t cells[$],
                                         output logic [71:0] words[NUM_CLUSTERS]);
    longint energy [NUM_CLUSTERS][NUM_LAYERS];
    longint core [NUM_CLUSTERS][NUM_LAYERS];
    longint sum_dr [NUM_CLUSTERS][NUM_LAYERS];
    longint sum_dphi [NUM_CLUSTERS][NUM_LAYERS];
    longint sum_dr2 [NUM_CLUSTERS][NUM_LAYERS];
    longint sum_dphi2 [NUM_CLUSTERS][NUM_LAYERS];

    foreach (energy[c, l]) begin
      energy[c][l] = 0;
      core[c][l] = 0;
      sum_dr[c][l] = 0;
      sum_dphi[c][l] = 0;
      sum_dr2[c][l] = 0;
      sum_dphi2[c][l] = 0;
    end

    // Accumulate the cells into their entries
    foreach (cells[i]) begin
      int c;
      int l;
      longint e;
      longint dr;
      longint dphi;
      c = int'(cells[i].cluster);
      l = int'(cells[i].layer);
      e = longint'(cells[i].energy);
      dr = longint'(cells[i].dr);
      dphi = longint'(cells[i].dphi);
      energy[c][l] = saturate(energy[c][l] + e, ENERGY_MAX);
      if (cells[i].core)
        core[c][l] = saturate(core[c][l] + e, ENERGY_MAX);
      sum_dr[c][l] = (sum_dr[c][l] + product_first(e, dr)) & 64'h7F_FFFF;
      sum_dphi[c][l] = (sum_dphi[c][l] + product_first(e, dphi)) & 64'h7F_FFFF;
      sum_dr2[c][l] = saturate(sum_dr2[c][l] + product_second(e, dr), MOMENT2_MAX);
      sum_dphi2[c][l] = saturate(sum_dphi2[c][l] + product_second(e, dphi), MOMENT2_MAX);
    end

    // Read out every cluster
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      longint energy_total, core_total, s1r, s1p, s2r, s2p, largest;
      bit saturated;
      int first_layer, shower_max, length, length_first, length_last;

      energy_total = 0;
      core_total = 0;
      s1r = 0;
      s1p = 0;
      s2r = 0;
      s2p = 0;
      saturated = 0;
      first_layer = -1;
      shower_max = 0;
      largest = 0;
      length_first = -1;
      length_last = -1;
      for (int l = 0; l < NUM_LAYERS; l++) begin
        energy_total += energy[c][l];
        if (l <= int'(cfg.core_last_layer))
          core_total += core[c][l];
        s1r += sign_extend23(sum_dr[c][l]);
        s1p += sign_extend23(sum_dphi[c][l]);
        s2r += sum_dr2[c][l];
        s2p += sum_dphi2[c][l];
        if (energy[c][l] == ENERGY_MAX)
          saturated = 1;
        if (first_layer < 0 && energy[c][l] > longint'(cfg.threshold[l]))
          first_layer = l;
        if (energy[c][l] > largest) begin
          largest = energy[c][l];
          shower_max = l;
        end
        if (energy[c][l] > longint'(cfg.length_threshold)) begin
          if (length_first < 0)
            length_first = l;
          length_last = l;
        end
      end
      if (first_layer < 0)
        first_layer = 0;
      length = (length_first < 0) ? 0 : length_last - length_first + 1;
      words[c] = feature_arithmetic(c, energy_total, core_total, s1r, s1p, s2r, s2p,
                                    saturated, first_layer, shower_max, length);
    end
  endfunction

  // Lane word builders
  function automatic logic [40:0] cell_word(int cluster, int layer, int energy, bit core,
                                            int dr, int dphi);
    return {TYPE_CELL, 5'(cluster), 5'(layer), 15'(energy), core, 6'(dr), 6'(dphi)};
  endfunction

  function automatic logic [40:0] end_word();
    return {TYPE_END, 38'd0};
  endfunction

  function automatic logic [40:0] config_word(int address, int value);
    return {TYPE_CONFIG, 10'(address), 15'(value), 13'd0};
  endfunction

  function automatic string feature_text(logic [71:0] word);
    feature_t f;
    f = feature_t'(word);
    return $sformatf("c%0d first %0d max %0d len %0d E %0d cf %0d mean %0d/%0d sigma %0d/%0d",
                     f.cluster, f.first_layer, f.shower_max, f.length, f.energy,
                     f.core_fraction, f.mean_rz, f.mean_phi, f.sigma_rz, f.sigma_phi);
  endfunction

  // Scoreboard state of the open event and the configuration
  class sfe_model;
    config_t cfg;
    cell_t cells[$];

    function new();
      reset();
    endfunction

    function void reset();
      cfg = default_config();
      cells.delete();
    endfunction

    // Apply the words of one transfer cycle, lane 0 first; returns 1 when it closes the event
    function bit transfer(logic [3:0] valid, logic [163:0] data,
                          output logic [71:0] words[NUM_CLUSTERS]);
      bit closing;
      closing = 0;
      for (int lane = 0; lane < 4; lane++) begin
        logic [40:0] word;
        if (!valid[lane])
          continue;
        word = data[41 * lane +: 41];
        case (word[40:38])
          TYPE_CELL: cells.push_back(cell_t'(word[37:0]));
          TYPE_END: closing = 1;
          TYPE_CONFIG: cfg = write_config(cfg, word);
          default: ;
        endcase
      end
      if (closing) begin
        event_features(cfg, cells, words);
        cells.delete();
      end
      return closing;
    endfunction
  endclass

endpackage
