// Carry-save multiplier

module sfe_multiplier #(
    parameter int MULTIPLICAND_WIDTH = 29,
    parameter int MULTIPLIER_WIDTH = 18,
    parameter int PRODUCT_WIDTH = 46
) (
    input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  logic [MULTIPLIER_WIDTH-1:0]          multiplier,
    input  logic [PRODUCT_WIDTH-1:0]             addend,
    output logic [PRODUCT_WIDTH-1:0]             sum,
    output logic [PRODUCT_WIDTH-1:0]             carry
);

    localparam int LOW_WIDTH = MULTIPLICAND_WIDTH - 1;
    localparam int ROWS = MULTIPLIER_WIDTH + 1;
    localparam int TOP = MULTIPLICAND_WIDTH + MULTIPLIER_WIDTH - 1;

    // set the bits from TOP upwards
    function automatic logic [PRODUCT_WIDTH-1:0] top_ones();
        logic [PRODUCT_WIDTH-1:0] result;
        result = '0;
        for (int bit_index = TOP; bit_index < PRODUCT_WIDTH; bit_index++) begin
            result[bit_index] = 1'b1;
        end
        return result;
    endfunction

    localparam logic [PRODUCT_WIDTH-1:0] TOP_ONES = top_ones();

    logic [ROWS-1:0][PRODUCT_WIDTH-1:0] rows;

    // Each row carries its sign term inverted. The constant that this leaves,
    // 2^LOW_WIDTH - 2^TOP, is folded into row 0 above its own bits.
    for (genvar row = 0; row < MULTIPLIER_WIDTH; row++) begin : gen_row
        logic                 negative;
        logic [LOW_WIDTH-1:0] partial;

        assign negative = multiplicand[LOW_WIDTH] & multiplier[row];
        assign partial = multiplicand[LOW_WIDTH-1:0] & {LOW_WIDTH{multiplier[row]}};

        if (row == 0) begin : gen_first
            assign rows[row] = TOP_ONES | PRODUCT_WIDTH'({~negative, negative, partial});
        end
        else begin : gen_next
            assign rows[row] = PRODUCT_WIDTH'({~negative, partial}) << row;
        end
    end

    assign rows[MULTIPLIER_WIDTH] = addend;

    sfe_compressor #(
        .ROWS(ROWS),
        .WIDTH(PRODUCT_WIDTH)
    ) u_compressor (
        .rows(rows),
        .sum(sum),
        .carry(carry)
    );

endmodule
