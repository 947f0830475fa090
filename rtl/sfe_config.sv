// Configuration registers

module sfe_config (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,
    input  logic [3:0]        write_valid,
    input  logic [3:0][9:0]   write_address,
    input  logic [3:0][14:0]  write_value,
    output logic [31:0][14:0] threshold,
    output logic [14:0]       length_threshold,
    output logic [4:0]        core_last_layer
);

    localparam logic [9:0] LENGTH_ADDRESS = 10'd32;
    localparam logic [9:0] CORE_ADDRESS = 10'd33;

    logic        config_clk;
    logic [2:0]  length_writer;
    logic [2:0]  core_writer;
    logic [14:0] length_next;
    logic [4:0]  core_next;
    logic [3:0][4:0] write_low;

    // find the highest lane that writes an address
    function automatic logic [2:0] last_writer(
        input logic [9:0]      address,
        input logic [3:0]      valid,
        input logic [3:0][9:0] addresses
    );
        logic [2:0] result;
        result = '0;
        for (int lane = 0; lane < 4; lane++) begin
            if (valid[lane] && addresses[lane] == address) begin
                result = {1'b1, 2'(lane)};
            end
        end
        return result;
    endfunction

    sfe_clock_gate u_gate (
        .clk(clk),
        .enable((|write_valid) | reset),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    // layer thresholds
    for (genvar layer = 0; layer < 32; layer++) begin : gen_threshold
        logic [2:0]  writer;
        logic [14:0] value;
        logic [14:0] next_value;

        assign writer = last_writer(10'(layer), write_valid, write_address);
        assign next_value = writer[2] ? write_value[writer[1:0]] : value;

        always_ff @(posedge config_clk) begin
            if (reset) begin
                value <= '0;
            end
            else begin
                value <= next_value;
            end
        end

        assign threshold[layer] = value;
    end

    // length threshold and last core layer
    for (genvar lane = 0; lane < 4; lane++) begin : gen_low
        assign write_low[lane] = write_value[lane][4:0];
    end

    assign length_writer = last_writer(LENGTH_ADDRESS, write_valid, write_address);
    assign core_writer = last_writer(CORE_ADDRESS, write_valid, write_address);
    assign length_next = length_writer[2] ? write_value[length_writer[1:0]] : length_threshold;
    assign core_next = core_writer[2] ? write_low[core_writer[1:0]] : core_last_layer;

    always_ff @(posedge config_clk) begin
        if (reset) begin
            length_threshold <= '0;
            core_last_layer <= 5'd31;
        end
        else begin
            length_threshold <= length_next;
            core_last_layer <= core_next;
        end
    end

endmodule
