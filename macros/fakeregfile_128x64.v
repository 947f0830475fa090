// Simulation model of fakeregfile_128x64

`timescale 1ns / 1ps

module fakeregfile_128x64 (
    output reg  [63:0] rdata_out,
    input  wire [6:0]  raddr_in,
    input  wire        ren_in,
    input  wire        rclk,
    input  wire [6:0]  waddr_in,
    input  wire        wen_in,
    input  wire        wclk,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    // read clock to output from the Liberty view
    parameter real READ_DELAY = 0.218;

    reg [63:0] memory [0:127];
    integer fill_index;
    integer corrupt_index;

    // fill with random contents at power-up
    initial begin
        for (fill_index = 0; fill_index < 128; fill_index = fill_index + 1) begin
            memory[fill_index] = {$urandom, $urandom};
        end
        rdata_out = {$urandom, $urandom};
    end

    // write the masked bits
    always @(posedge wclk) begin
        if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
        else if (wen_in !== 1'b0) begin
            for (corrupt_index = 0; corrupt_index < 128; corrupt_index = corrupt_index + 1) begin
                memory[corrupt_index] <= {64{1'bx}};
            end
        end
    end

    // read, or hold while ren_in is low
    always @(posedge rclk) begin
        // A read of the entry written at the same edge returns random data.
        // The check assumes that rclk and wclk are one clock, as in this design.
        if (ren_in === 1'b1 && wen_in !== 1'b0 && wclk === 1'b1 && (waddr_in == raddr_in) !== 1'b0) begin
            rdata_out <= #(READ_DELAY) {$urandom, $urandom};
        end
        else if (ren_in === 1'b1) begin
            rdata_out <= #(READ_DELAY) memory[raddr_in];
        end
        else if (ren_in !== 1'b0) begin
            rdata_out <= #(READ_DELAY) {64{1'bx}};
        end
    end

endmodule
