// Four-state reset check

`timescale 1ns/1ps

module sfe_xcheck_tb;

    localparam real PERIOD = 0.943;

    logic         clk;
    logic         rst_n;
    logic [3:0]   lane_valid;
    logic [163:0] lane_data;
    logic         lane_ready;
    logic         feature_valid;
    logic [71:0]  feature_data;
    logic         scan_en;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    integer cycle;
    integer checked;
    integer errors;
    integer words;
    integer reset_cycles;
    logic   checking;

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

    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    // Make a lane word
    function automatic logic [40:0] lane_word(input logic [2:0] kind, input logic [4:0] cluster, input logic [4:0] layer, input logic [14:0] energy);
        lane_word = {kind, cluster, layer, energy, 1'b1, 6'sd3, -6'sd2};
    endfunction

    // Flag unknown control outputs once reset has acted
    always @(posedge clk) begin
        if (checking) begin
            checked = checked + 1;
            if ($isunknown(lane_ready) || $isunknown(feature_valid) || $isunknown(scan_out)) begin
                errors = errors + 1;
                if (errors <= 5)
                    $display("xcheck: cycle %0d: unknown control output lane_ready=%b feature_valid=%b scan_out=%b", cycle, lane_ready, feature_valid, scan_out);
            end
            if (feature_valid === 1'b1) begin
                words = words + 1;
                if ($isunknown(feature_data)) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("xcheck: cycle %0d: unknown feature word %h", cycle, feature_data);
                end
            end
        end
    end

    initial begin
        cycle = 0;
        checked = 0;
        errors = 0;
        words = 0;
        checking = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        lane_valid = 4'd0;
        lane_data = '0;
        rst_n = 1'bx;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles))
            reset_cycles = 4;

        // Hold reset for the minimum length, checking once it has acted
        @(negedge clk);
        rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
        repeat (3) @(negedge clk);
        checking = 1'b1;
        repeat (reset_cycles - 3) @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: rst_n released after %0d cycles low", reset_cycles);

        // Wait for the initialization pass
        while (lane_ready !== 1'b1 && cycle < 400) begin
            @(negedge clk);
            cycle = cycle + 1;
        end
        if (lane_ready === 1'b1)
            $display("xcheck: lane_ready rose at cycle %0d after reset", cycle);
        else
            $display("xcheck: lane_ready still not high %0d cycles after reset", cycle);

        // Send a short event and let it read out
        lane_valid = 4'b1111;
        lane_data = {lane_word(3'd1, 5'd1, 5'd3, 15'd100), lane_word(3'd1, 5'd2, 5'd9, 15'd50), lane_word(3'd1, 5'd31, 5'd31, 15'd7), lane_word(3'd2, 5'd0, 5'd0, 15'd0)};
        @(negedge clk);
        cycle = cycle + 1;
        lane_valid = 4'd0;
        repeat (400) begin
            @(negedge clk);
            cycle = cycle + 1;
        end

        $display("xcheck: %0d cycles checked, %0d feature words, %0d unknown values", checked, words, errors);
        if (errors == 0 && words == 32 && checked > 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

endmodule
