// Carry-save signed square

module sfe_square #(
    parameter int WIDTH = 17
) (
    input  logic signed [WIDTH-1:0] value,
    output logic [2*WIDTH-3:0]      sum,
    output logic [2*WIDTH-3:0]      carry
);

    localparam int MAGNITUDE_WIDTH = WIDTH - 1;
    localparam int SQUARE_WIDTH = 2 * WIDTH - 2;
    localparam int ROWS = MAGNITUDE_WIDTH + 1;

    logic                            negative;
    logic [MAGNITUDE_WIDTH-1:0]      magnitude;
    logic [ROWS-1:0][SQUARE_WIDTH-1:0] rows;

    // The inverted value is the magnitude minus one for a negative value, so
    // (m + 1)^2 = m^2 + 2m + 1 takes one extra row instead of an increment.
    assign negative = value[WIDTH-1];
    assign magnitude = value[MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{negative}};

    // fold the symmetric partial products, one row per magnitude bit
    for (genvar row = 0; row < MAGNITUDE_WIDTH - 1; row++) begin : gen_row
        assign rows[row] = magnitude[row] ? SQUARE_WIDTH'({magnitude[MAGNITUDE_WIDTH-1:row+1], 2'b01}) << (2 * row) : '0;
    end

    assign rows[MAGNITUDE_WIDTH-1] = SQUARE_WIDTH'(magnitude[MAGNITUDE_WIDTH-1]) << (2 * MAGNITUDE_WIDTH - 2);

    assign rows[MAGNITUDE_WIDTH] = SQUARE_WIDTH'({magnitude & {MAGNITUDE_WIDTH{negative}}, negative});

    sfe_compressor #(
        .ROWS(ROWS),
        .WIDTH(SQUARE_WIDTH)
    ) u_compressor (
        .rows(rows),
        .sum(sum),
        .carry(carry)
    );

endmodule
