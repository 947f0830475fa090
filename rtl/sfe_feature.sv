// Feature pipeline

module sfe_feature (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic               cluster_valid,
    input  logic [4:0]         cluster,
    input  logic [4:0]         first_layer,
    input  logic [4:0]         max_layer,
    input  logic [5:0]         length,
    input  logic               saturated,
    input  logic [22:0]        energy,
    input  logic [22:0]        core,
    input  logic signed [27:0] sum_dr,
    input  logic signed [27:0] sum_dphi,
    input  logic [27:0]        sum_dr2,
    input  logic [27:0]        sum_dphi2,
    output logic               feature_valid,
    output logic [71:0]        feature_data
);

    localparam int DEPTH = 20;
    localparam int STAGE_NORMALIZE = 1;
    localparam int STAGE_SCALE = 2;
    localparam int STAGE_RECIPROCAL = 10;
    localparam int STAGE_PRODUCT = 11;
    localparam int STAGE_FIRST_MOMENT = 12;
    localparam int STAGE_SECOND_MOMENT = 13;
    localparam int STAGE_VARIANCE = 14;
    localparam int STAGE_ROOT = 15;
    localparam int STAGE_ROOT_LAST = 19;
    localparam int STAGE_LATE_HOLD = 17;

    localparam logic [45:0] HALF_MEAN_STEP = 46'd1 << 27;
    localparam logic [45:0] HALF_FRACTION_STEP = 46'd1 << 31;

    typedef struct packed {
        logic [4:0]  cluster;
        logic [4:0]  first_layer;
        logic [4:0]  max_layer;
        logic [5:0]  length;
        logic [15:0] energy;
        logic        saturated;
        logic        empty;
    } sideband_t;

    typedef struct packed {
        logic [27:0] sum_dr;
        logic [27:0] sum_dphi;
        logic [27:0] sum_dr2;
        logic [27:0] sum_dphi2;
        logic [22:0] core;
    } sums_t;

    logic [DEPTH:1] stage_valid;
    logic [DEPTH:1] stage_enable;
    logic [DEPTH:1] stage_clock;

    logic [27:0]  normalized;
    logic [19:0]  energy_units;
    sideband_t    incoming;
    logic [4:0]   shift;
    logic [22:0]  divisor;
    sums_t        raw_sums;
    sideband_t    sideband_normalize;

    sums_t        scaled_sums;
    sums_t        sums_early;
    sums_t        sums_middle;
    sums_t        sums_late;
    sideband_t    sideband_early;
    sideband_t    sideband_middle;
    sideband_t    sideband_late;
    sideband_t    sideband_last;

    logic [17:0]  reciprocal;

    logic                     product_first;
    logic                     product_second;
    logic [1:0][28:0]         multiplicand;
    logic [1:0][45:0]         addend;
    logic [1:0][45:0]         partial_sum;
    logic [1:0][45:0]         partial_carry;
    logic [1:0][45:0]         product_sum;
    logic [1:0][45:0]         product_carry;
    logic [6:0]               core_fraction;
    logic [6:0]               core_fraction_last;
    logic [71:0]              word;

    // scale a value so that its top bit is set
    function automatic logic [27:0] normalize(input logic [22:0] value);
        logic [22:0] shifted;
        logic [4:0]  amount;
        shifted = value;
        amount[4] = shifted[22:7] == 16'd0;
        shifted = amount[4] ? shifted << 16 : shifted;
        amount[3] = shifted[22:15] == 8'd0;
        shifted = amount[3] ? shifted << 8 : shifted;
        amount[2] = shifted[22:19] == 4'd0;
        shifted = amount[2] ? shifted << 4 : shifted;
        amount[1] = shifted[22:21] == 2'd0;
        shifted = amount[1] ? shifted << 2 : shifted;
        amount[0] = ~shifted[22];
        shifted = amount[0] ? shifted << 1 : shifted;
        return {amount, shifted};
    endfunction

    // Round and clamp a mean. The input is (Br + 2^27) >>> 27, and
    // (Br + 2^36) >>> 37 equals (input + 511) >>> 10.
    function automatic logic [6:0] round_mean(input logic [18:0] high);
        logic signed [19:0] biased;
        logic signed [9:0]  rounded;
        biased = {high[18], high} + 20'sd511;
        rounded = 10'(biased >>> 10);
        if (rounded > 10'sd63) begin
            return 7'd63;
        end
        else if (rounded < -10'sd64) begin
            return 7'h40;
        end
        else begin
            return rounded[6:0];
        end
    endfunction

    // track the stage valid bits
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= '0;
        end
        else begin
            stage_valid <= {stage_valid[DEPTH-1:1], cluster_valid};
        end
    end

    // drop the port valid in reset, like lane_ready
    assign feature_valid = stage_valid[DEPTH] & ~reset;

    // Every stage loads only with a cluster. The product stage loads in three
    // consecutive cycles, one pair of products each.
    always_comb begin
        stage_enable = {stage_valid[DEPTH-1:1], cluster_valid};
        stage_enable[STAGE_PRODUCT] = stage_valid[STAGE_RECIPROCAL] | stage_valid[STAGE_PRODUCT] | stage_valid[STAGE_FIRST_MOMENT];
    end

    for (genvar stage = 1; stage <= DEPTH; stage++) begin : gen_gate
        sfe_clock_gate u_gate (
            .clk(clk),
            .enable(stage_enable[stage] | reset),
            .test_enable(scan_en),
            .gated_clk(stage_clock[stage])
        );
    end

    // normalize the energy and round the energy field
    assign normalized = normalize(energy);
    assign energy_units = 20'(({1'b0, energy} + 24'd15) >> 4);

    always_comb begin
        incoming.cluster = cluster;
        incoming.first_layer = first_layer;
        incoming.max_layer = max_layer;
        incoming.length = length;
        incoming.energy = (energy_units > 20'd65534) ? 16'd65534 : energy_units[15:0];
        incoming.saturated = saturated;
        incoming.empty = energy == 23'd0;
    end

    always_ff @(posedge stage_clock[STAGE_NORMALIZE]) begin
        shift <= normalized[27:23];
        divisor <= normalized[22:0];
        raw_sums.sum_dr <= sum_dr;
        raw_sums.sum_dphi <= sum_dphi;
        raw_sums.sum_dr2 <= sum_dr2;
        raw_sums.sum_dphi2 <= sum_dphi2;
        raw_sums.core <= core;
        sideband_normalize <= incoming;
    end

    // scale the sums by the same shift
    always_comb begin
        scaled_sums.sum_dr = raw_sums.sum_dr << shift;
        scaled_sums.sum_dphi = raw_sums.sum_dphi << shift;
        scaled_sums.sum_dr2 = raw_sums.sum_dr2 << shift;
        scaled_sums.sum_dphi2 = raw_sums.sum_dphi2 << shift;
        scaled_sums.core = raw_sums.core << shift;
    end

    always_ff @(posedge stage_clock[STAGE_SCALE]) begin
        sums_early <= scaled_sums;
    end

    // Clusters arrive at least 4 cycles apart, so the sums and the sideband
    // are copied every fourth stage instead of every stage.
    always_ff @(posedge stage_clock[STAGE_SCALE + 4]) begin
        sums_middle <= sums_early;
    end

    always_ff @(posedge stage_clock[STAGE_SCALE + 8]) begin
        sums_late <= sums_middle;
    end

    always_ff @(posedge stage_clock[STAGE_NORMALIZE + 4]) begin
        sideband_early <= sideband_normalize;
    end

    always_ff @(posedge stage_clock[STAGE_NORMALIZE + 8]) begin
        sideband_middle <= sideband_early;
    end

    always_ff @(posedge stage_clock[STAGE_NORMALIZE + 12]) begin
        sideband_late <= sideband_middle;
    end

    // divide 2^39 by the normalized energy
    sfe_reciprocal u_reciprocal (
        .stage_clock(stage_clock[STAGE_RECIPROCAL:STAGE_SCALE]),
        .divisor(divisor),
        .reciprocal(reciprocal)
    );

    // Two multipliers take the first moments, then the second moments, then
    // the core energy on multiplier 0, in consecutive cycles.
    assign product_first = stage_valid[STAGE_RECIPROCAL];
    assign product_second = stage_valid[STAGE_PRODUCT];

    always_comb begin
        if (product_first) begin
            multiplicand[0] = {sums_late.sum_dr[27], sums_late.sum_dr};
            multiplicand[1] = {sums_late.sum_dphi[27], sums_late.sum_dphi};
            addend[0] = HALF_MEAN_STEP;
            addend[1] = HALF_MEAN_STEP;
        end
        else if (product_second) begin
            multiplicand[0] = {1'b0, sums_late.sum_dr2};
            multiplicand[1] = {1'b0, sums_late.sum_dphi2};
            addend[0] = '0;
            addend[1] = '0;
        end
        else begin
            multiplicand[0] = {6'd0, sums_late.core};
            multiplicand[1] = {1'b0, sums_late.sum_dphi2};
            addend[0] = HALF_FRACTION_STEP;
            addend[1] = '0;
        end
    end

    for (genvar index = 0; index < 2; index++) begin : gen_multiplier
        sfe_multiplier #(
            .MULTIPLICAND_WIDTH(29),
            .MULTIPLIER_WIDTH(18),
            .PRODUCT_WIDTH(46)
        ) u_multiplier (
            .multiplicand(multiplicand[index]),
            .multiplier(reciprocal),
            .addend(addend[index]),
            .sum(partial_sum[index]),
            .carry(partial_carry[index])
        );
    end

    always_ff @(posedge stage_clock[STAGE_PRODUCT]) begin
        product_sum <= partial_sum;
        product_carry <= partial_carry;
    end

    // Each moment direction adds its carry-save halves, keeps 8 * S1 / E with
    // 8 fraction bits and the mean bits, squares, subtracts and takes the root.
    for (genvar index = 0; index < 2; index++) begin : gen_moment
        logic [45:0] product;
        logic [31:0] product_upper;
        logic [16:0] scaled_mean;
        logic [18:0] mean_high;
        logic [31:0] square_sum;
        logic [31:0] square_carry;
        logic [30:0] second_moment;
        logic [31:0] scaled_mean_sum;
        logic [31:0] scaled_mean_carry;
        logic [6:0]  mean;
        logic [31:0] variance;
        logic [17:0] variance_upper;
        logic [17:0] radicand;
        logic [8:0]  root;
        logic [6:0]  mean_last;
        logic [9:0]  sigma_rounded;
        logic [6:0]  sigma;

        assign product = product_sum[index] + product_carry[index];
        assign product_upper = 32'(product >> 14);

        always_ff @(posedge stage_clock[STAGE_FIRST_MOMENT]) begin
            scaled_mean <= product_upper[30:14];
            mean_high <= product_upper[31:13];
        end

        sfe_square #(
            .WIDTH(17)
        ) u_square (
            .value(scaled_mean),
            .sum(square_sum),
            .carry(square_carry)
        );

        always_ff @(posedge stage_clock[STAGE_SECOND_MOMENT]) begin
            second_moment <= product_upper[30:0];
            scaled_mean_sum <= square_sum;
            scaled_mean_carry <= square_carry;
            mean <= round_mean(mean_high);
        end

        // The square is at most 2^30 and so is the second moment, so their
        // difference is exact modulo 2^32 even when the carry-save halves wrap.
        assign variance = {1'b0, second_moment} - scaled_mean_sum - scaled_mean_carry;
        assign variance_upper = 18'(variance >> 14);

        // clamp the variance at zero
        always_ff @(posedge stage_clock[STAGE_VARIANCE]) begin
            radicand <= variance_upper[17] ? 18'd0 : {1'b0, variance_upper[16:0]};
        end

        // Only root bits 15 to 7 reach the sigma, and they equal the root of
        // the variance shifted right by 14.
        sfe_square_root #(
            .ROOT_WIDTH(9)
        ) u_square_root (
            .stage_clock(stage_clock[STAGE_ROOT_LAST:STAGE_ROOT]),
            .radicand(radicand),
            .root(root)
        );

        always_ff @(posedge stage_clock[STAGE_LATE_HOLD]) begin
            mean_last <= mean;
        end

        // round the sigma
        assign sigma_rounded = ({1'b0, root} + 10'd1) >> 1;
        assign sigma = (sigma_rounded > 10'd127) ? 7'd127 : sigma_rounded[6:0];
    end

    // keep the core fraction
    always_ff @(posedge stage_clock[STAGE_VARIANCE]) begin
        core_fraction <= (gen_moment[0].product_upper[31:25] != 7'd0) ? 7'd127 : gen_moment[0].product_upper[24:18];
    end

    always_ff @(posedge stage_clock[STAGE_LATE_HOLD]) begin
        sideband_last <= sideband_late;
        core_fraction_last <= core_fraction;
    end

    // form the word
    always_comb begin
        if (sideband_last.empty) begin
            word = {sideband_last.cluster, 67'd0};
        end
        else if (sideband_last.saturated) begin
            word = {sideband_last.cluster, sideband_last.first_layer, sideband_last.max_layer, sideband_last.length, 16'hffff, 35'd0};
        end
        else begin
            word = {sideband_last.cluster, sideband_last.first_layer, sideband_last.max_layer, sideband_last.length, sideband_last.energy, core_fraction_last, gen_moment[0].mean_last, gen_moment[1].mean_last, gen_moment[0].sigma, gen_moment[1].sigma};
        end
    end

    always_ff @(posedge stage_clock[DEPTH]) begin
        if (reset) begin
            feature_data <= '0;
        end
        else begin
            feature_data <= word;
        end
    end

endmodule
