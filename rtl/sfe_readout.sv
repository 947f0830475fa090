// Readout of the cluster totals

module sfe_readout #(
    parameter int NUM_BANKS = 8,
    parameter int ENERGY_WIDTH = 18 + $clog2(NUM_BANKS),
    parameter int MOMENT_WIDTH = 23 + $clog2(NUM_BANKS)
) (
    input  logic                           clk,
    input  logic                           reset,
    input  logic                           scan_en,

    // row record from the last slice
    input  logic                           row_valid,
    input  logic [6:0]                     row_address,
    input  logic [ENERGY_WIDTH-1:0]        row_energy,
    input  logic [ENERGY_WIDTH-1:0]        row_core,
    input  logic signed [MOMENT_WIDTH-1:0] row_sum_dr,
    input  logic signed [MOMENT_WIDTH-1:0] row_sum_dphi,
    input  logic [MOMENT_WIDTH-1:0]        row_sum_dr2,
    input  logic [MOMENT_WIDTH-1:0]        row_sum_dphi2,
    input  logic                           row_saturated,
    input  logic [NUM_BANKS-1:0][17:0]     row_layer_energy,

    // configuration
    input  logic [31:0][14:0]              threshold,
    input  logic [14:0]                    length_threshold,

    // cluster record
    output logic                           cluster_valid,
    output logic [4:0]                     cluster,
    output logic [4:0]                     first_layer,
    output logic [4:0]                     max_layer,
    output logic [5:0]                     length,
    output logic                           saturated,
    output logic [22:0]                    energy,
    output logic [22:0]                    core,
    output logic signed [27:0]             sum_dr,
    output logic signed [27:0]             sum_dphi,
    output logic [27:0]                    sum_dr2,
    output logic [27:0]                    sum_dphi2
);

    logic [1:0]             row;
    logic [NUM_BANKS-1:0]   present;
    logic [NUM_BANKS-1:0]   above_threshold;
    logic [NUM_BANKS-1:0]   above_length;
    logic [NUM_BANKS-1:0][17:0] masked_energy;
    logic [NUM_BANKS-1:0]   is_maximum;
    logic [17:0]            row_max_energy;
    logic [3:0]             row_max_bank;

    logic                           threshold_clk;
    logic                           threshold_valid;
    logic [6:0]                     threshold_address;
    logic [NUM_BANKS-1:0]           threshold_first;
    logic [NUM_BANKS-1:0]           threshold_long;
    logic [17:0]                    threshold_max_energy;
    logic [3:0]                     threshold_max_bank;
    logic [ENERGY_WIDTH-1:0]        threshold_energy;
    logic [ENERGY_WIDTH-1:0]        threshold_core;
    logic signed [MOMENT_WIDTH-1:0] threshold_sum_dr;
    logic signed [MOMENT_WIDTH-1:0] threshold_sum_dphi;
    logic [MOMENT_WIDTH-1:0]        threshold_sum_dr2;
    logic [MOMENT_WIDTH-1:0]        threshold_sum_dphi2;
    logic                           threshold_saturated;

    logic        total_clk;
    logic [1:0]  total_row;
    logic [5:0]  row_base;
    logic        start;
    logic        first_found;
    logic        row_first_found;
    logic [3:0]  row_first_bank;
    logic        long_found;
    logic        row_long_found;
    logic [3:0]  row_long_low;
    logic [3:0]  row_long_high;
    logic [4:0]  long_first;
    logic [4:0]  long_first_next;
    logic [4:0]  long_last;
    logic [17:0] max_energy;

    // compare every layer of the row with its thresholds
    assign row = row_address[1:0];

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_compare
        logic [3:0][14:0] candidate;
        logic [14:0]      layer_threshold;

        for (genvar layer_row = 0; layer_row < 4; layer_row++) begin : gen_candidate
            if (layer_row * NUM_BANKS + bank < 32) begin : gen_layer
                assign candidate[layer_row] = threshold[layer_row * NUM_BANKS + bank];
            end
            else begin : gen_no_layer
                assign candidate[layer_row] = '0;
            end
        end

        assign layer_threshold = candidate[row];
        assign present[bank] = 6'(row) * 6'(NUM_BANKS) + 6'(bank) < 6'd32;
        assign above_threshold[bank] = present[bank] & (row_layer_energy[bank] > {3'd0, layer_threshold});
        assign above_length[bank] = present[bank] & (row_layer_energy[bank] > {3'd0, length_threshold});
    end

    // Find the row maximum with one comparison for every pair of layers, so
    // that the stage costs one comparator. The lower layer wins a tie. An
    // absent layer reads zero and lies above every present layer of the row,
    // so it never wins.
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_mask
        assign masked_energy[bank] = present[bank] ? row_layer_energy[bank] : 18'd0;
    end

    for (genvar lower = 0; lower < NUM_BANKS; lower++) begin : gen_rank
        for (genvar upper = lower + 1; upper < NUM_BANKS; upper++) begin : gen_against
            logic wins;

            assign wins = masked_energy[lower] >= masked_energy[upper];
        end
    end

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_maximum
        logic [NUM_BANKS-1:0] beats;

        for (genvar other = 0; other < NUM_BANKS; other++) begin : gen_other
            if (other < bank) begin : gen_lower
                assign beats[other] = ~gen_rank[other].gen_against[bank].wins;
            end
            else if (other > bank) begin : gen_upper
                assign beats[other] = gen_rank[bank].gen_against[other].wins;
            end
            else begin : gen_self
                assign beats[other] = 1'b1;
            end
        end

        assign is_maximum[bank] = &beats;
    end

    always_comb begin
        row_max_energy = '0;
        row_max_bank = '0;
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
            row_max_energy = row_max_energy | (masked_energy[bank] & {18{is_maximum[bank]}});
            row_max_bank = row_max_bank | (4'(bank) & {4{is_maximum[bank]}});
        end
    end

    // threshold stage
    sfe_clock_gate u_gate_threshold (
        .clk(clk),
        .enable(row_valid | reset),
        .test_enable(scan_en),
        .gated_clk(threshold_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            threshold_valid <= 1'b0;
        end
        else begin
            threshold_valid <= row_valid;
        end
    end

    always_ff @(posedge threshold_clk) begin
        threshold_address <= row_address;
        threshold_first <= above_threshold;
        threshold_long <= above_length;
        threshold_max_energy <= row_max_energy;
        threshold_max_bank <= row_max_bank;
        threshold_energy <= row_energy;
        threshold_core <= row_core;
        threshold_sum_dr <= row_sum_dr;
        threshold_sum_dphi <= row_sum_dphi;
        threshold_sum_dr2 <= row_sum_dr2;
        threshold_sum_dphi2 <= row_sum_dphi2;
        threshold_saturated <= row_saturated;
    end

    // find the first layer and the length layers of the row
    assign total_row = threshold_address[1:0];
    assign row_base = 6'(total_row) * 6'(NUM_BANKS);
    assign start = total_row == 2'd0;
    assign row_first_found = |threshold_first;
    assign row_long_found = |threshold_long;

    always_comb begin
        row_first_bank = '0;
        row_long_low = '0;
        row_long_high = '0;
        for (int bank = NUM_BANKS - 1; bank >= 0; bank--) begin
            if (threshold_first[bank]) begin
                row_first_bank = 4'(bank);
            end
            if (threshold_long[bank]) begin
                row_long_low = 4'(bank);
            end
        end
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
            if (threshold_long[bank]) begin
                row_long_high = 4'(bank);
            end
        end
    end

    assign long_first_next = (start || !long_found) ? 5'(row_base + 6'(row_long_low)) : long_first;
    assign long_last = 5'(row_base + 6'(row_long_high));

    // accumulate the cluster over its four rows
    sfe_clock_gate u_gate_total (
        .clk(clk),
        .enable(threshold_valid | reset),
        .test_enable(scan_en),
        .gated_clk(total_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            cluster_valid <= 1'b0;
        end
        else begin
            cluster_valid <= threshold_valid & (total_row == 2'd3);
        end
    end

    always_ff @(posedge total_clk) begin
        cluster <= threshold_address[6:2];
        if (start) begin
            first_found <= row_first_found;
            first_layer <= row_first_found ? 5'(row_base + 6'(row_first_bank)) : 5'd0;
            long_found <= row_long_found;
            long_first <= long_first_next;
            length <= row_long_found ? 6'(long_last - long_first_next) + 6'd1 : 6'd0;
            max_energy <= threshold_max_energy;
            max_layer <= 5'(row_base + 6'(threshold_max_bank));
            saturated <= threshold_saturated;
            energy <= 23'(threshold_energy);
            core <= 23'(threshold_core);
            sum_dr <= 28'(threshold_sum_dr);
            sum_dphi <= 28'(threshold_sum_dphi);
            sum_dr2 <= 28'(threshold_sum_dr2);
            sum_dphi2 <= 28'(threshold_sum_dphi2);
        end
        else begin
            if (!first_found && row_first_found) begin
                first_found <= 1'b1;
                first_layer <= 5'(row_base + 6'(row_first_bank));
            end
            if (row_long_found) begin
                long_found <= 1'b1;
                long_first <= long_first_next;
                length <= 6'(long_last - long_first_next) + 6'd1;
            end
            if (threshold_max_energy > max_energy) begin
                max_energy <= threshold_max_energy;
                max_layer <= 5'(row_base + 6'(threshold_max_bank));
            end
            saturated <= saturated | threshold_saturated;
            energy <= energy + 23'(threshold_energy);
            core <= core + 23'(threshold_core);
            sum_dr <= sum_dr + 28'(threshold_sum_dr);
            sum_dphi <= sum_dphi + 28'(threshold_sum_dphi);
            sum_dr2 <= sum_dr2 + 28'(threshold_sum_dr2);
            sum_dphi2 <= sum_dphi2 + 28'(threshold_sum_dphi2);
        end
    end

endmodule
