// Register file collision test

`timescale 1ns / 1ps

// The test gives the cell its own model because the kit's Verilog holds only
// the RVT gate (ICGx1_ASAP7_75t_R), and the sign-off bench builds its cell
// models from Liberty in each run. This one follows the Liberty function: a
// latch that is open while CLK is low, then an AND with CLK.
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

module collision_tb;

    localparam logic [6:0]  ENTRY = 7'd5;
    localparam logic [6:0]  OTHER_ENTRY = 7'd9;
    localparam logic [63:0] STORED_WORD = 64'h0123_4567_89ab_cdef;
    localparam logic [63:0] OTHER_WORD = 64'h5a5a_0f0f_c3c3_9696;
    localparam logic [63:0] NEW_WORD = 64'hfedc_ba98_7654_3210;
    localparam logic [63:0] LAST_WORD = 64'h1111_2222_3333_4444;

    logic        clk = 1'b0;
    logic        read_clock_source = 1'b0;
    logic        write_clock_source = 1'b0;
    logic        read_clk;
    logic        write_clk;
    logic        read_enable = 1'b0;
    logic [6:0]  read_address = 7'd0;
    logic [63:0] read_data;
    logic        write_enable = 1'b0;
    logic [6:0]  write_address = 7'd0;
    logic [63:0] write_data = 64'd0;

    logic        read_first;
    string       order;
    integer      misses = 0;
    logic        read_saw_write;
    logic        write_saw_read;

    // clock, 1 ns
    always #0.5 clk = ~clk;

    // Feed one gate a step later through #0, so that its edge comes second
    // in the time step whatever order the simulator picks for the gates.
    always @(clk) begin
        if (read_first) begin
            read_clock_source = clk;
            #0 write_clock_source = clk;
        end
        else begin
            write_clock_source = clk;
            #0 read_clock_source = clk;
        end
    end

    sfe_clock_gate u_gate_read (
        .clk(read_clock_source),
        .enable(read_enable),
        .test_enable(1'b0),
        .gated_clk(read_clk)
    );

    sfe_clock_gate u_gate_write (
        .clk(write_clock_source),
        .enable(write_enable),
        .test_enable(1'b0),
        .gated_clk(write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk(read_clk),
        .ren_in(read_enable),
        .raddr_in(read_address),
        .rdata_out(read_data),
        .wclk(write_clk),
        .wen_in(write_enable),
        .waddr_in(write_address),
        .wdata_in(write_data),
        .wmask_in({64{1'b1}})
    );

    // note which edge came first
    always @(posedge read_clk) begin
        read_saw_write = (write_clk === 1'b1);
    end

    always @(posedge write_clk) begin
        write_saw_read = (read_clk === 1'b1);
    end

    // run one clock cycle and wait for the read data
    task automatic step(input logic read, input logic [6:0] read_entry,
                        input logic write, input logic [6:0] write_entry, input logic [63:0] word);
        @(negedge clk);
        read_enable = read;
        read_address = read_entry;
        write_enable = write;
        write_address = write_entry;
        write_data = word;
        read_saw_write = 1'b0;
        write_saw_read = 1'b0;
        @(posedge clk);
        #0.4;
        read_enable = 1'b0;
        write_enable = 1'b0;
    endtask

    task automatic expect_word(input string what, input logic [63:0] expected);
        if (read_data === expected) begin
            $display("collision_tb: %s: %h, ok", what, read_data);
        end
        else begin
            $display("collision_tb: MISS %s: %h, expected %h", what, read_data, expected);
            misses = misses + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("order=%s", order)) begin
            order = "write_first";
        end
        if (order == "read_first") begin
            read_first = 1'b1;
        end
        else if (order == "write_first") begin
            read_first = 1'b0;
        end
        else begin
            $display("collision_tb: unknown order %s", order);
            $display("TEST FAIL");
            $finish;
        end
        $display("collision_tb: order %s", order);

        // store two words
        repeat (2) @(negedge clk);
        step(1'b0, 7'd0, 1'b1, ENTRY, STORED_WORD);
        step(1'b0, 7'd0, 1'b1, OTHER_ENTRY, OTHER_WORD);
        step(1'b1, ENTRY, 1'b0, 7'd0, 64'd0);
        expect_word($sformatf("read of entry %0d", ENTRY), STORED_WORD);

        // read and write one entry at the same edge
        step(1'b1, ENTRY, 1'b1, ENTRY, NEW_WORD);
        if (read_first && !(write_saw_read && !read_saw_write)) begin
            $display("collision_tb: MISS the rclk edge did not come first");
            misses = misses + 1;
        end
        else if (!read_first && !(read_saw_write && !write_saw_read)) begin
            $display("collision_tb: MISS the wclk edge did not come first");
            misses = misses + 1;
        end
        else begin
            $display("collision_tb: %s edge first at %0.3f ns", read_first ? "rclk" : "wclk", $realtime - 0.4);
        end
        if (^read_data === 1'bx || read_data === STORED_WORD || read_data === NEW_WORD) begin
            $display("collision_tb: MISS read of entry %0d written at the same edge: %h, stored %h, written %h",
                     ENTRY, read_data, STORED_WORD, NEW_WORD);
            misses = misses + 1;
        end
        else begin
            $display("collision_tb: read of entry %0d written at the same edge: %h, random, ok", ENTRY, read_data);
        end

        // read another entry at a write's edge
        step(1'b1, OTHER_ENTRY, 1'b1, ENTRY, LAST_WORD);
        expect_word($sformatf("read of entry %0d while entry %0d is written", OTHER_ENTRY, ENTRY), OTHER_WORD);

        // read back the last write
        step(1'b1, ENTRY, 1'b0, 7'd0, 64'd0);
        expect_word($sformatf("read of entry %0d after the writes", ENTRY), LAST_WORD);

        if (misses == 0) begin
            $display("TEST PASS");
        end
        else begin
            $display("collision_tb: %0d misses in order %s", misses, order);
            $display("TEST FAIL");
        end
        $finish;
    end

    // watchdog
    initial begin
        #100;
        $display("collision_tb: watchdog expired");
        $display("TEST FAIL");
        $finish;
    end

endmodule
