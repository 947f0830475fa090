// Lane pipeline

module sfe_lane #(
    parameter int NUM_BANKS = 8
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         advance,
    input  logic         port_accept,
    input  logic [40:0]  port_word,
    output logic         l1_valid,
    output logic [3:0]   l1_bank,
    output logic         l2_valid,
    output logic [3:0]   l2_bank,
    output logic [106:0] l2_word,
    output logic         config_valid,
    output logic [9:0]   config_address,
    output logic [14:0]  config_value,
    output logic         busy
);

    localparam logic [2:0] TYPE_CELL = 3'd1;
    localparam logic [2:0] TYPE_CONFIG = 3'd3;

    logic        l0_valid;
    logic [40:0] l0_word;
    logic        l0_clk;

    logic [2:0]  l0_type;
    logic [4:0]  l0_cluster;
    logic [4:0]  l0_layer;
    logic [14:0] l0_energy;
    logic        l0_core;
    logic signed [5:0] l0_dr;
    logic signed [5:0] l0_dphi;
    logic        l0_cell;
    logic [3:0]  l0_bank;
    logic [1:0]  l0_row;

    logic        l1_clk;
    logic [4:0]  l1_cluster;
    logic [1:0]  l1_row;
    logic [14:0] l1_energy;
    logic        l1_core;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [11:0] square_dr;
    logic signed [11:0] square_dphi;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [20:0] l1_product_dr;
    logic signed [20:0] l1_product_dphi;
    logic [10:0] l1_square_dr;
    logic [10:0] l1_square_dphi;

    logic signed [20:0] rounded_dr;
    logic signed [20:0] rounded_dphi;
    logic [20:0] product_dr2;
    logic [20:0] product_dphi2;

    logic        l2_clk;
    logic [4:0]  l2_cluster;
    logic [1:0]  l2_row;
    logic [14:0] l2_energy;
    logic        l2_core;
    logic signed [20:0] l2_p_dr;
    logic signed [20:0] l2_p_dphi;
    logic [20:0] l2_p_dr2;
    logic [20:0] l2_p_dphi2;

    // Gate L0 on advance alone, so that no port input reaches a gate enable.
    // A word loaded without a transfer stays invalid.
    sfe_clock_gate u_gate_l0 (
        .clk(clk),
        .enable(advance | reset),
        .test_enable(scan_en),
        .gated_clk(l0_clk)
    );

    // clock the later stages only when a cell moves in
    sfe_clock_gate u_gate_l1 (
        .clk(clk),
        .enable((advance & l0_cell) | reset),
        .test_enable(scan_en),
        .gated_clk(l1_clk)
    );

    sfe_clock_gate u_gate_l2 (
        .clk(clk),
        .enable((advance & l1_valid) | reset),
        .test_enable(scan_en),
        .gated_clk(l2_clk)
    );

    // L0 port register
    always_ff @(posedge clk) begin
        if (reset) begin
            l0_valid <= 1'b0;
        end
        else if (advance) begin
            l0_valid <= port_accept;
        end
    end

    always_ff @(posedge l0_clk) begin
        l0_word <= port_word;
    end

    // split the lane word
    assign l0_type = l0_word[40:38];
    assign l0_cluster = l0_word[37:33];
    assign l0_layer = l0_word[32:28];
    assign l0_energy = l0_word[27:13];
    assign l0_core = l0_word[12];
    assign l0_dr = l0_word[11:6];
    assign l0_dphi = l0_word[5:0];
    assign l0_cell = l0_valid & (l0_type == TYPE_CELL);

    // map the layer to bank and row
    assign l0_bank = 4'(l0_layer % NUM_BANKS);
    assign l0_row = 2'(l0_layer / NUM_BANKS);

    // square the offsets into 11 bits
    assign square_dr = l0_dr * l0_dr;
    assign square_dphi = l0_dphi * l0_dphi;

    // L1 squares and first products
    always_ff @(posedge clk) begin
        if (reset) begin
            l1_valid <= 1'b0;
        end
        else if (advance) begin
            l1_valid <= l0_cell;
        end
    end

    always_ff @(posedge l1_clk) begin
        l1_bank <= l0_bank;
        l1_cluster <= l0_cluster;
        l1_row <= l0_row;
        l1_energy <= l0_energy;
        l1_core <= l0_core;
        l1_product_dr <= $signed({1'b0, l0_energy}) * l0_dr;
        l1_product_dphi <= $signed({1'b0, l0_energy}) * l0_dphi;
        l1_square_dr <= square_dr[10:0];
        l1_square_dphi <= square_dphi[10:0];
    end

    // round to nearest with ties up
    assign rounded_dr = (l1_product_dr + 21'sd1) >>> 1;
    assign rounded_dphi = (l1_product_dphi + 21'sd1) >>> 1;
    assign product_dr2 = 21'((l1_energy * l1_square_dr + 26'd16) >> 5);
    assign product_dphi2 = 21'((l1_energy * l1_square_dphi + 26'd16) >> 5);

    // L2 update word
    always_ff @(posedge clk) begin
        if (reset) begin
            l2_valid <= 1'b0;
        end
        else if (advance) begin
            l2_valid <= l1_valid;
        end
    end

    always_ff @(posedge l2_clk) begin
        l2_bank <= l1_bank;
        l2_cluster <= l1_cluster;
        l2_row <= l1_row;
        l2_energy <= l1_energy;
        l2_core <= l1_core;
        l2_p_dr <= rounded_dr;
        l2_p_dphi <= rounded_dphi;
        l2_p_dr2 <= product_dr2;
        l2_p_dphi2 <= product_dphi2;
    end

    assign l2_word = {l2_cluster, l2_row, l2_energy, l2_core, l2_p_dr, l2_p_dphi, l2_p_dr2, l2_p_dphi2};

    // pass configuration words leaving L0
    always_ff @(posedge clk) begin
        if (reset) begin
            config_valid <= 1'b0;
        end
        else begin
            config_valid <= advance & l0_valid & (l0_type == TYPE_CONFIG);
        end
    end

    always_ff @(posedge clk) begin
        config_address <= l0_word[37:28];
        config_value <= l0_word[27:13];
    end

    assign busy = l0_valid | l1_valid | l2_valid;

endmodule
