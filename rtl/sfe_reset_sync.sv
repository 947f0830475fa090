// Reset synchronizer

module sfe_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic reset
);

    logic first_stage;
    logic second_stage;

    // synchronize assertion and release
    always_ff @(posedge clk) begin
        first_stage <= rst_n;
        second_stage <= first_stage;
    end

    assign reset = ~second_stage;

endmodule
