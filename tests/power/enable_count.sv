// Register-file enable counter

`timescale 1ns / 1ps

// Stop the build when the bound signals are missing, rather than counting
// on implicit nets that nothing drives
`default_nettype none

module enable_count (
    input logic clk,
    input logic read_enable,
    input logic write_enable,
    input logic read_clk,
    input logic write_clk
);

    longint unsigned cycles = 0;
    longint unsigned read_cycles = 0;
    longint unsigned write_cycles = 0;
    longint unsigned read_edges = 0;
    longint unsigned write_edges = 0;

    // count the enables as each rising edge samples them
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (read_enable)
            read_cycles <= read_cycles + 1;
        if (write_enable)
            write_cycles <= write_cycles + 1;
    end

    // count the pulses that reach the macro
    always @(posedge read_clk)
        read_edges <= read_edges + 1;

    always @(posedge write_clk)
        write_edges <= write_edges + 1;

    final
        $display("ENABLE_COUNT %m cycles %0d read %0d write %0d read_edges %0d write_edges %0d end_ns %.3f",
                 cycles, read_cycles, write_cycles, read_edges, write_edges, $realtime);

endmodule

// Take the pulses at the macro's own pins, so that a pin moved off its gate
// is counted too
bind sfe_regfile enable_count u_enable_count (
    .clk(clk),
    .read_enable(read_enable),
    .write_enable(write_enable),
    .read_clk(u_macro.rclk),
    .write_clk(u_macro.wclk)
);

`default_nettype wire
