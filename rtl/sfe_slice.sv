// Reduction slice of one bank pair

module sfe_slice #(
    parameter int PAIR = 0,
    parameter int NUM_BANKS = 8,
    parameter int ENERGY_WIDTH = 18 + $clog2(NUM_BANKS),
    parameter int MOMENT_WIDTH = 23 + $clog2(NUM_BANKS)
) (
    input  logic                               clk,
    input  logic                               reset,
    input  logic                               scan_en,
    input  logic [4:0]                         core_last_layer,

    // sweep from the west neighbour
    input  logic                               in_read,
    input  logic                               in_clear,
    input  logic [6:0]                         in_address,

    // partial sums from the west neighbour
    input  logic [ENERGY_WIDTH-1:0]            in_row_energy,
    input  logic [ENERGY_WIDTH-1:0]            in_row_core,
    input  logic signed [MOMENT_WIDTH-1:0]     in_row_sum_dr,
    input  logic signed [MOMENT_WIDTH-1:0]     in_row_sum_dphi,
    input  logic [MOMENT_WIDTH-1:0]            in_row_sum_dr2,
    input  logic [MOMENT_WIDTH-1:0]            in_row_sum_dphi2,
    input  logic                               in_row_saturated,
    input  logic [NUM_BANKS-1:0][17:0]         in_row_layer_energy,

    // read registers of banks PAIR and PAIR + NUM_BANKS / 2
    input  logic                               low_valid,
    input  logic [127:0]                       low_data,
    input  logic [127:0]                       high_data,

    // sweep to both banks and to the east neighbour
    output logic                               bank_read,
    output logic                               bank_clear,
    output logic [6:0]                         bank_address,
    output logic                               out_read,
    output logic                               out_clear,
    output logic [6:0]                         out_address,

    // row record to the east neighbour
    output logic                               out_row_valid,
    output logic [6:0]                         out_row_address,
    output logic [ENERGY_WIDTH-1:0]            out_row_energy,
    output logic [ENERGY_WIDTH-1:0]            out_row_core,
    output logic signed [MOMENT_WIDTH-1:0]     out_row_sum_dr,
    output logic signed [MOMENT_WIDTH-1:0]     out_row_sum_dphi,
    output logic [MOMENT_WIDTH-1:0]            out_row_sum_dr2,
    output logic [MOMENT_WIDTH-1:0]            out_row_sum_dphi2,
    output logic                               out_row_saturated,
    output logic [NUM_BANKS-1:0][17:0]         out_row_layer_energy
);

    localparam int NUM_PAIRS = NUM_BANKS / 2;
    localparam logic [17:0] ENERGY_LIMIT = 18'h3ffff;

    logic        skew_clk;
    logic        row_clk;
    logic [6:0]  read_address;
    logic [1:0]  row;
    logic [5:0]  low_layer;
    logic [5:0]  high_layer;
    logic        low_present;
    logic        high_present;
    logic [17:0] low_energy;
    logic [17:0] high_energy;
    logic [17:0] low_core;
    logic [17:0] high_core;

    logic [ENERGY_WIDTH-1:0]        energy_total;
    logic [ENERGY_WIDTH-1:0]        core_total;
    logic signed [MOMENT_WIDTH-1:0] dr_total;
    logic signed [MOMENT_WIDTH-1:0] dphi_total;
    logic [MOMENT_WIDTH-1:0]        dr2_total;
    logic [MOMENT_WIDTH-1:0]        dphi2_total;
    logic                           saturated_total;
    logic [NUM_BANKS-1:0][17:0]     layer_energy_total;

    // pass the sweep to both banks of the pair
    assign bank_read = in_read;
    assign bank_clear = in_clear;
    assign bank_address = in_address;

    // Skew the sweep by one cycle for the next pair. The address is delayed
    // once more to meet the bank read registers, two cycles after the read.
    sfe_clock_gate u_gate_skew (
        .clk(clk),
        .enable(in_read | in_clear | out_read | out_clear | reset),
        .test_enable(scan_en),
        .gated_clk(skew_clk)
    );

    always_ff @(posedge skew_clk) begin
        if (reset) begin
            out_read <= 1'b0;
            out_clear <= 1'b0;
        end
        else begin
            out_read <= in_read;
            out_clear <= in_clear;
        end
        out_address <= in_address;
        read_address <= out_address;
    end

    // find the layers of the row and drop the layers above 31
    assign row = read_address[1:0];
    assign low_layer = 6'(row) * 6'(NUM_BANKS) + 6'(PAIR);
    assign high_layer = low_layer + 6'(NUM_PAIRS);
    assign low_present = low_layer < 6'd32;
    assign high_present = high_layer < 6'd32;

    assign low_energy = low_present ? low_data[17:0] : 18'd0;
    assign high_energy = high_present ? high_data[17:0] : 18'd0;
    assign low_core = (low_present && low_layer[4:0] <= core_last_layer) ? low_data[81:64] : 18'd0;
    assign high_core = (high_present && high_layer[4:0] <= core_last_layer) ? high_data[81:64] : 18'd0;

    // add the two banks to the partial sums
    always_comb begin
        energy_total = in_row_energy + ENERGY_WIDTH'(low_energy) + ENERGY_WIDTH'(high_energy);
        core_total = in_row_core + ENERGY_WIDTH'(low_core) + ENERGY_WIDTH'(high_core);
        dr_total = in_row_sum_dr + MOMENT_WIDTH'(signed'(low_present ? low_data[40:18] : 23'd0)) + MOMENT_WIDTH'(signed'(high_present ? high_data[40:18] : 23'd0));
        dphi_total = in_row_sum_dphi + MOMENT_WIDTH'(signed'(low_present ? low_data[63:41] : 23'd0)) + MOMENT_WIDTH'(signed'(high_present ? high_data[63:41] : 23'd0));
        dr2_total = in_row_sum_dr2 + MOMENT_WIDTH'(low_present ? low_data[104:82] : 23'd0) + MOMENT_WIDTH'(high_present ? high_data[104:82] : 23'd0);
        dphi2_total = in_row_sum_dphi2 + MOMENT_WIDTH'(low_present ? low_data[127:105] : 23'd0) + MOMENT_WIDTH'(high_present ? high_data[127:105] : 23'd0);
        saturated_total = in_row_saturated | (low_energy == ENERGY_LIMIT) | (high_energy == ENERGY_LIMIT);
        layer_energy_total = in_row_layer_energy;
        layer_energy_total[PAIR] = low_energy;
        layer_energy_total[PAIR + NUM_PAIRS] = high_energy;
    end

    // register the row record
    sfe_clock_gate u_gate_row (
        .clk(clk),
        .enable(low_valid | reset),
        .test_enable(scan_en),
        .gated_clk(row_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            out_row_valid <= 1'b0;
        end
        else begin
            out_row_valid <= low_valid;
        end
    end

    always_ff @(posedge row_clk) begin
        out_row_address <= read_address;
        out_row_energy <= energy_total;
        out_row_core <= core_total;
        out_row_sum_dr <= dr_total;
        out_row_sum_dphi <= dphi_total;
        out_row_sum_dr2 <= dr2_total;
        out_row_sum_dphi2 <= dphi2_total;
        out_row_saturated <= saturated_total;
        out_row_layer_energy <= layer_energy_total;
    end

endmodule
