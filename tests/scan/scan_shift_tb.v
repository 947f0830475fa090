// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

    localparam real PERIOD = 10.0;

    reg           clk;
    reg           rst_n;
    reg  [3:0]    lane_valid;
    reg  [163:0]  lane_data;
    wire          lane_ready;
    wire          feature_valid;
    wire [71:0]   feature_data;
    reg           scan_en;
    reg  [15:0]   scan_in;
    wire [15:0]   scan_out;

    reg  [31:0]   state;
    integer       cycles;
    integer       cycle;
    integer       log;
    reg  [1023:0] log_name;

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

    // Run the clock, first edge rising at half a period
    initial begin
        clk = 1'b0;
        forever #(PERIOD / 2) clk = ~clk;
    end

    // Step a 32-bit xorshift generator
    task advance;
        begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
        end
    endtask

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $display("scan: FAIL bench needs +cycles=N");
            $finish;
        end
        if (!$value$plusargs("log=%s", log_name)) log_name = "shift.log";
        if (!$value$plusargs("seed=%h", state)) state = 32'h2545f491;
        log = $fopen(log_name, "w");

        rst_n = 1'b1;
        scan_en = 1'b1;
        lane_valid = 4'b0;
        lane_data = 164'b0;
        scan_in = 16'b0;

        // Sample the outputs on each falling edge, then drive the next bits
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            advance;
            $fdisplay(log, "%b %b", state[15:0], scan_out);
            scan_in = state[15:0];
            if (cycle % 200 == 0) $display("scan: cycle %0d of %0d", cycle, cycles);
            @(negedge clk);
        end
        $fclose(log);
        $display("scan: shifted %0d cycles", cycles);
        $finish;
    end

endmodule
