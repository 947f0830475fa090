// Carry-save compressor

module sfe_compressor #(
    parameter int ROWS = 3,
    parameter int WIDTH = 8
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows,
    output logic [WIDTH-1:0]           sum,
    output logic [WIDTH-1:0]           carry
);

    // count the rows left after each level of 3:2 counters
    function automatic int rows_after(input int level);
        int count;
        count = ROWS;
        for (int index = 0; index < level; index++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int level;
        level = 0;
        while (rows_after(level) > 2) begin
            level++;
        end
        return level;
    endfunction

    localparam int LEVELS = level_count();

    logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

    assign level_rows[0] = rows;

    // reduce every group of three rows to a sum and a shifted carry
    for (genvar level = 0; level < LEVELS; level++) begin : gen_level
        localparam int COUNT = rows_after(level);
        localparam int GROUPS = COUNT / 3;
        localparam int NEXT = rows_after(level + 1);

        for (genvar group = 0; group < GROUPS; group++) begin : gen_group
            logic [WIDTH-1:0] first;
            logic [WIDTH-1:0] second;
            logic [WIDTH-1:0] third;
            logic [WIDTH-2:0] majority;

            assign first = level_rows[level][3 * group];
            assign second = level_rows[level][3 * group + 1];
            assign third = level_rows[level][3 * group + 2];
            assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
            assign level_rows[level + 1][2 * group] = first ^ second ^ third;
            assign level_rows[level + 1][2 * group + 1] = {majority, 1'b0};
        end

        for (genvar spare = 0; spare < COUNT - 3 * GROUPS; spare++) begin : gen_spare
            assign level_rows[level + 1][2 * GROUPS + spare] = level_rows[level][3 * GROUPS + spare];
        end

        for (genvar unused = NEXT; unused < ROWS; unused++) begin : gen_unused
            assign level_rows[level + 1][unused] = '0;
        end
    end

    assign sum = level_rows[LEVELS][0];

    if (ROWS > 1) begin : gen_carry
        assign carry = level_rows[LEVELS][1];
    end
    else begin : gen_no_carry
        assign carry = '0;
    end

endmodule
