// Parallel-prefix adder

module sfe_prefix_adder #(
    parameter int WIDTH = 24
) (
    input  logic [WIDTH-1:0] first,
    input  logic [WIDTH-1:0] second,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [LEVELS:0][WIDTH-1:0] generate_level;
    logic [LEVELS:0][WIDTH-1:0] propagate_level;
    logic [WIDTH-1:0] half_sum;

    // bitwise generate and propagate
    assign half_sum = first ^ second;
    assign generate_level[0] = first & second;
    assign propagate_level[0] = half_sum;

    // Kogge-Stone prefix tree
    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
            if (bit_index >= (1 << level)) begin : gen_merge
                assign generate_level[level + 1][bit_index] = generate_level[level][bit_index] | (propagate_level[level][bit_index] & generate_level[level][bit_index - (1 << level)]);
                assign propagate_level[level + 1][bit_index] = propagate_level[level][bit_index] & propagate_level[level][bit_index - (1 << level)];
            end
            else begin : gen_pass
                assign generate_level[level + 1][bit_index] = generate_level[level][bit_index];
                assign propagate_level[level + 1][bit_index] = propagate_level[level][bit_index];
            end
        end
    end

    // sum bits from the carries
    assign sum[0] = half_sum[0];
    assign sum[WIDTH-1:1] = half_sum[WIDTH-1:1] ^ generate_level[LEVELS][WIDTH-2:0];

endmodule
