// Layer bank

module sfe_bank (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic         update_valid,
    input  logic [106:0] update_word,
    input  logic         sweep_read,
    input  logic         sweep_clear,
    input  logic [6:0]   sweep_address,
    output logic         read_valid,
    output logic [127:0] read_data,
    output logic         busy
);

    localparam logic [17:0] ENERGY_LIMIT = 18'h3ffff;
    localparam logic [22:0] MOMENT_LIMIT = 23'h7fffff;

    logic         b0_clk;
    logic         b0_valid;
    logic [106:0] b0_word;
    logic [6:0]   b0_address;
    logic         match_previous;
    logic         match_second;

    logic         b1_clk;
    logic         b1_valid;
    logic [6:0]   b1_address;
    logic         b1_select_previous;
    logic         b1_select_second;
    logic         b1_select_read;
    logic [14:0]  b1_energy;
    logic [14:0]  b1_core_energy;
    logic [20:0]  b1_p_dr;
    logic [20:0]  b1_p_dphi;
    logic [20:0]  b1_p_dr2;
    logic [20:0]  b1_p_dphi2;

    logic [127:0] macro_data;
    logic [127:0] base;
    logic [18:0]  energy_total;
    logic [18:0]  core_total;
    logic [23:0]  dr2_total;
    logic [23:0]  dphi2_total;
    logic [22:0]  dr_total;
    logic [22:0]  dphi_total;
    logic [127:0] sum;

    logic         s_clk;
    logic         s_valid;
    logic [6:0]   s_address;
    logic [127:0] s_sum;

    logic         s2_clk;
    logic [127:0] s2_sum;

    logic         clear_pending;
    logic [6:0]   clear_address;
    logic         read_pending;
    logic         read_clk;

    logic         macro_read_enable;
    logic [6:0]   macro_read_address;
    logic         macro_write_enable;
    logic [6:0]   macro_write_address;
    logic [127:0] macro_write_data;

    // gate each stage register group
    sfe_clock_gate u_gate_b0 (
        .clk(clk),
        .enable(update_valid | reset),
        .test_enable(scan_en),
        .gated_clk(b0_clk)
    );

    sfe_clock_gate u_gate_b1 (
        .clk(clk),
        .enable(b0_valid | reset),
        .test_enable(scan_en),
        .gated_clk(b1_clk)
    );

    sfe_clock_gate u_gate_s (
        .clk(clk),
        .enable(b1_valid | reset),
        .test_enable(scan_en),
        .gated_clk(s_clk)
    );

    sfe_clock_gate u_gate_s2 (
        .clk(clk),
        .enable(s_valid | reset),
        .test_enable(scan_en),
        .gated_clk(s2_clk)
    );

    sfe_clock_gate u_gate_read (
        .clk(clk),
        .enable(read_pending | reset),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    // track the valid bits
    always_ff @(posedge clk) begin
        if (reset) begin
            b0_valid <= 1'b0;
            b1_valid <= 1'b0;
            s_valid <= 1'b0;
        end
        else begin
            b0_valid <= update_valid;
            b1_valid <= b0_valid;
            s_valid <= b1_valid;
        end
    end

    assign busy = b0_valid | b1_valid | s_valid;

    // B0 input register
    always_ff @(posedge b0_clk) begin
        b0_word <= update_word;
    end

    assign b0_address = b0_word[106:100];

    // compare with the two updates ahead, bubbles excluded
    assign match_previous = b1_valid & (b0_address == b1_address);
    assign match_second = s_valid & (b0_address == s_address);

    // B1 update register
    always_ff @(posedge b1_clk) begin
        b1_address <= b0_address;
        b1_select_previous <= match_previous;
        b1_select_second <= ~match_previous & match_second;
        b1_select_read <= ~match_previous & ~match_second;
        b1_energy <= b0_word[99:85];
        b1_core_energy <= b0_word[84] ? b0_word[99:85] : 15'd0;
        b1_p_dr <= b0_word[83:63];
        b1_p_dphi <= b0_word[62:42];
        b1_p_dr2 <= b0_word[41:21];
        b1_p_dphi2 <= b0_word[20:0];
    end

    // pick the newest copy of the entry with one-hot selects
    assign base = ({128{b1_select_previous}} & s_sum) | ({128{b1_select_second}} & s2_sum) | ({128{b1_select_read}} & macro_data);

    // add the update to every field
    // The adders are written as prefix trees because synthesis sees the macro's
    // read data as arriving at the clock edge and would otherwise map ripple
    // carries into this one-cycle loop.
    sfe_prefix_adder #(.WIDTH(19)) u_add_energy (
        .first({1'b0, base[17:0]}),
        .second({4'd0, b1_energy}),
        .sum(energy_total)
    );

    sfe_prefix_adder #(.WIDTH(23)) u_add_dr (
        .first(base[40:18]),
        .second({{2{b1_p_dr[20]}}, b1_p_dr}),
        .sum(dr_total)
    );

    sfe_prefix_adder #(.WIDTH(23)) u_add_dphi (
        .first(base[63:41]),
        .second({{2{b1_p_dphi[20]}}, b1_p_dphi}),
        .sum(dphi_total)
    );

    sfe_prefix_adder #(.WIDTH(19)) u_add_core (
        .first({1'b0, base[81:64]}),
        .second({4'd0, b1_core_energy}),
        .sum(core_total)
    );

    sfe_prefix_adder #(.WIDTH(24)) u_add_dr2 (
        .first({1'b0, base[104:82]}),
        .second({3'd0, b1_p_dr2}),
        .sum(dr2_total)
    );

    sfe_prefix_adder #(.WIDTH(24)) u_add_dphi2 (
        .first({1'b0, base[127:105]}),
        .second({3'd0, b1_p_dphi2}),
        .sum(dphi2_total)
    );

    // saturate energies and second moments
    assign sum[17:0] = energy_total[18] ? ENERGY_LIMIT : energy_total[17:0];
    assign sum[40:18] = dr_total;
    assign sum[63:41] = dphi_total;
    assign sum[81:64] = core_total[18] ? ENERGY_LIMIT : core_total[17:0];
    assign sum[104:82] = dr2_total[23] ? MOMENT_LIMIT : dr2_total[22:0];
    assign sum[127:105] = dphi2_total[23] ? MOMENT_LIMIT : dphi2_total[22:0];

    // S sum register and its copy S2
    always_ff @(posedge s_clk) begin
        s_address <= b1_address;
        s_sum <= sum;
    end

    always_ff @(posedge s2_clk) begin
        s2_sum <= s_sum;
    end

    // hold a sweep address for the clear one cycle later
    always_ff @(posedge clk) begin
        if (reset) begin
            clear_pending <= 1'b0;
            read_pending <= 1'b0;
        end
        else begin
            clear_pending <= sweep_read | sweep_clear;
            read_pending <= sweep_read;
        end
    end

    always_ff @(posedge clk) begin
        clear_address <= sweep_address;
    end

    // drive the macro ports
    assign macro_read_enable = b0_valid | sweep_read;
    assign macro_read_address = (sweep_read | sweep_clear) ? sweep_address : b0_address;
    assign macro_write_enable = clear_pending | s_valid;
    assign macro_write_address = clear_pending ? clear_address : s_address;
    assign macro_write_data = clear_pending ? 128'd0 : s_sum;

    sfe_regfile u_regfile_a (
        .clk(clk),
        .read_enable(macro_read_enable),
        .read_address(macro_read_address),
        .read_data(macro_data[63:0]),
        .write_enable(macro_write_enable),
        .write_address(macro_write_address),
        .write_data(macro_write_data[63:0])
    );

    sfe_regfile u_regfile_b (
        .clk(clk),
        .read_enable(macro_read_enable),
        .read_address(macro_read_address),
        .read_data(macro_data[127:64]),
        .write_enable(macro_write_enable),
        .write_address(macro_write_address),
        .write_data(macro_write_data[127:64])
    );

    // register the swept row
    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end
        else begin
            read_valid <= read_pending;
        end
    end

    always_ff @(posedge read_clk) begin
        read_data <= macro_data;
    end

endmodule
