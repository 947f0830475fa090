// Shower-feature extractor

module sfe #(
    parameter int NUM_BANKS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [3:0]   lane_valid,
    input  logic [163:0] lane_data,
    output logic         lane_ready,
    output logic         feature_valid,
    output logic [71:0]  feature_data,
    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int NUM_PAIRS = NUM_BANKS / 2;
    localparam int ENERGY_WIDTH = 18 + $clog2(NUM_BANKS);
    localparam int MOMENT_WIDTH = 23 + $clog2(NUM_BANKS);

    logic reset;

    logic [3:0]          port_accept;
    logic [3:0]          l1_valid;
    logic [3:0][3:0]     l1_bank;
    logic [3:0]          l2_valid;
    logic [3:0][3:0]     l2_bank;
    logic [3:0][106:0]   l2_word;
    logic [3:0]          config_valid;
    logic [3:0][9:0]     config_address;
    logic [3:0][14:0]    config_value;
    logic [3:0]          lane_busy;
    logic                lanes_busy;

    logic                        advance;
    logic                        end_accepted;
    logic [NUM_BANKS-1:0][3:0]   push;
    logic [NUM_BANKS-1:0]        pop_valid;
    logic [NUM_BANKS-1:0][1:0]   pop_lane;
    logic                        queues_empty;

    logic [NUM_BANKS-1:0][106:0] pop_word;
    logic [NUM_BANKS-1:0]        bank_read;
    logic [NUM_BANKS-1:0]        bank_clear;
    logic [NUM_BANKS-1:0][6:0]   bank_address;
    logic [NUM_BANKS-1:0]        read_valid;
    logic [NUM_BANKS-1:0][127:0] read_data;
    logic [NUM_BANKS-1:0]        bank_busy;
    logic                        banks_busy;

    logic                        event_reopen;
    logic [NUM_PAIRS:0]          chain_read;
    logic [NUM_PAIRS:0]          chain_clear;
    logic [NUM_PAIRS:0][6:0]     chain_address;

    logic [NUM_PAIRS:0]                    chain_valid;
    logic [NUM_PAIRS:0][6:0]               chain_row_address;
    logic [NUM_PAIRS:0][ENERGY_WIDTH-1:0]  chain_energy;
    logic [NUM_PAIRS:0][ENERGY_WIDTH-1:0]  chain_core;
    logic [NUM_PAIRS:0][MOMENT_WIDTH-1:0]  chain_sum_dr;
    logic [NUM_PAIRS:0][MOMENT_WIDTH-1:0]  chain_sum_dphi;
    logic [NUM_PAIRS:0][MOMENT_WIDTH-1:0]  chain_sum_dr2;
    logic [NUM_PAIRS:0][MOMENT_WIDTH-1:0]  chain_sum_dphi2;
    logic [NUM_PAIRS:0]                    chain_saturated;
    logic [NUM_PAIRS:0][NUM_BANKS-1:0][17:0] chain_layer_energy;

    logic [31:0][14:0] threshold;
    logic [14:0]       length_threshold;
    logic [4:0]        core_last_layer;

    logic               cluster_valid;
    logic [4:0]         cluster;
    logic [4:0]         first_layer;
    logic [4:0]         max_layer;
    logic [5:0]         length;
    logic               saturated;
    logic [22:0]        energy;
    logic [22:0]        core;
    logic signed [27:0] sum_dr;
    logic signed [27:0] sum_dphi;
    logic [27:0]        sum_dr2;
    logic [27:0]        sum_dphi2;

    // chains are stitched after placement
    assign scan_out = '0;

    sfe_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .reset(reset)
    );

    // lane pipelines
    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
        assign port_accept[lane] = lane_valid[lane] & lane_ready;

        sfe_lane #(
            .NUM_BANKS(NUM_BANKS)
        ) u_lane (
            .clk(clk),
            .reset(reset),
            .scan_en(scan_en),
            .advance(advance),
            .port_accept(port_accept[lane]),
            .port_word(lane_data[41 * lane +: 41]),
            .l1_valid(l1_valid[lane]),
            .l1_bank(l1_bank[lane]),
            .l2_valid(l2_valid[lane]),
            .l2_bank(l2_bank[lane]),
            .l2_word(l2_word[lane]),
            .config_valid(config_valid[lane]),
            .config_address(config_address[lane]),
            .config_value(config_value[lane]),
            .busy(lane_busy[lane])
        );
    end

    assign lanes_busy = |lane_busy;

    sfe_crossbar #(
        .NUM_BANKS(NUM_BANKS)
    ) u_crossbar (
        .clk(clk),
        .reset(reset),
        .lane_valid(lane_valid),
        .lane_data(lane_data),
        .l1_valid(l1_valid),
        .l1_bank(l1_bank),
        .l2_valid(l2_valid),
        .l2_bank(l2_bank),
        .event_reopen(event_reopen),
        .lane_ready(lane_ready),
        .advance(advance),
        .end_accepted(end_accepted),
        .push(push),
        .pop_valid(pop_valid),
        .pop_lane(pop_lane),
        .queues_empty(queues_empty)
    );

    sfe_sweep #(
        .NUM_BANKS(NUM_BANKS)
    ) u_sweep (
        .clk(clk),
        .reset(reset),
        .end_accepted(end_accepted),
        .lanes_busy(lanes_busy),
        .queues_empty(queues_empty),
        .banks_busy(banks_busy),
        .event_reopen(event_reopen),
        .sweep_read(chain_read[0]),
        .sweep_clear(chain_clear[0]),
        .sweep_address(chain_address[0])
    );

    // queues and banks
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
        sfe_queue_group u_queue (
            .clk(clk),
            .reset(reset),
            .scan_en(scan_en),
            .lane_word(l2_word),
            .push(push[bank]),
            .pop_valid(pop_valid[bank]),
            .pop_lane(pop_lane[bank]),
            .pop_word(pop_word[bank])
        );

        sfe_bank u_bank (
            .clk(clk),
            .reset(reset),
            .scan_en(scan_en),
            .update_valid(pop_valid[bank]),
            .update_word(pop_word[bank]),
            .sweep_read(bank_read[bank]),
            .sweep_clear(bank_clear[bank]),
            .sweep_address(bank_address[bank]),
            .read_valid(read_valid[bank]),
            .read_data(read_data[bank]),
            .busy(bank_busy[bank])
        );
    end

    assign banks_busy = |bank_busy;

    // reduction slices, pair k on banks k and k + NUM_PAIRS
    assign chain_valid[0] = 1'b0;
    assign chain_row_address[0] = '0;
    assign chain_energy[0] = '0;
    assign chain_core[0] = '0;
    assign chain_sum_dr[0] = '0;
    assign chain_sum_dphi[0] = '0;
    assign chain_sum_dr2[0] = '0;
    assign chain_sum_dphi2[0] = '0;
    assign chain_saturated[0] = 1'b0;
    assign chain_layer_energy[0] = '0;

    for (genvar pair = 0; pair < NUM_PAIRS; pair++) begin : gen_pair
        sfe_slice #(
            .PAIR(pair),
            .NUM_BANKS(NUM_BANKS)
        ) u_slice (
            .clk(clk),
            .reset(reset),
            .scan_en(scan_en),
            .core_last_layer(core_last_layer),
            .in_read(chain_read[pair]),
            .in_clear(chain_clear[pair]),
            .in_address(chain_address[pair]),
            .in_row_energy(chain_energy[pair]),
            .in_row_core(chain_core[pair]),
            .in_row_sum_dr(chain_sum_dr[pair]),
            .in_row_sum_dphi(chain_sum_dphi[pair]),
            .in_row_sum_dr2(chain_sum_dr2[pair]),
            .in_row_sum_dphi2(chain_sum_dphi2[pair]),
            .in_row_saturated(chain_saturated[pair]),
            .in_row_layer_energy(chain_layer_energy[pair]),
            .low_valid(read_valid[pair]),
            .low_data(read_data[pair]),
            .high_data(read_data[pair + NUM_PAIRS]),
            .bank_read(bank_read[pair]),
            .bank_clear(bank_clear[pair]),
            .bank_address(bank_address[pair]),
            .out_read(chain_read[pair + 1]),
            .out_clear(chain_clear[pair + 1]),
            .out_address(chain_address[pair + 1]),
            .out_row_valid(chain_valid[pair + 1]),
            .out_row_address(chain_row_address[pair + 1]),
            .out_row_energy(chain_energy[pair + 1]),
            .out_row_core(chain_core[pair + 1]),
            .out_row_sum_dr(chain_sum_dr[pair + 1]),
            .out_row_sum_dphi(chain_sum_dphi[pair + 1]),
            .out_row_sum_dr2(chain_sum_dr2[pair + 1]),
            .out_row_sum_dphi2(chain_sum_dphi2[pair + 1]),
            .out_row_saturated(chain_saturated[pair + 1]),
            .out_row_layer_energy(chain_layer_energy[pair + 1])
        );

        assign bank_read[pair + NUM_PAIRS] = bank_read[pair];
        assign bank_clear[pair + NUM_PAIRS] = bank_clear[pair];
        assign bank_address[pair + NUM_PAIRS] = bank_address[pair];
    end

    // east end
    sfe_readout #(
        .NUM_BANKS(NUM_BANKS)
    ) u_readout (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .row_valid(chain_valid[NUM_PAIRS]),
        .row_address(chain_row_address[NUM_PAIRS]),
        .row_energy(chain_energy[NUM_PAIRS]),
        .row_core(chain_core[NUM_PAIRS]),
        .row_sum_dr(chain_sum_dr[NUM_PAIRS]),
        .row_sum_dphi(chain_sum_dphi[NUM_PAIRS]),
        .row_sum_dr2(chain_sum_dr2[NUM_PAIRS]),
        .row_sum_dphi2(chain_sum_dphi2[NUM_PAIRS]),
        .row_saturated(chain_saturated[NUM_PAIRS]),
        .row_layer_energy(chain_layer_energy[NUM_PAIRS]),
        .threshold(threshold),
        .length_threshold(length_threshold),
        .cluster_valid(cluster_valid),
        .cluster(cluster),
        .first_layer(first_layer),
        .max_layer(max_layer),
        .length(length),
        .saturated(saturated),
        .energy(energy),
        .core(core),
        .sum_dr(sum_dr),
        .sum_dphi(sum_dphi),
        .sum_dr2(sum_dr2),
        .sum_dphi2(sum_dphi2)
    );

    sfe_config u_config (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .write_valid(config_valid),
        .write_address(config_address),
        .write_value(config_value),
        .threshold(threshold),
        .length_threshold(length_threshold),
        .core_last_layer(core_last_layer)
    );

    sfe_feature u_feature (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .cluster_valid(cluster_valid),
        .cluster(cluster),
        .first_layer(first_layer),
        .max_layer(max_layer),
        .length(length),
        .saturated(saturated),
        .energy(energy),
        .core(core),
        .sum_dr(sum_dr),
        .sum_dphi(sum_dphi),
        .sum_dr2(sum_dr2),
        .sum_dphi2(sum_dphi2),
        .feature_valid(feature_valid),
        .feature_data(feature_data)
    );

endmodule
