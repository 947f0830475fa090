// Pipelined reciprocal

module sfe_reciprocal (
    input  logic [8:0]  stage_clock,
    input  logic [22:0] divisor,
    output logic [17:0] reciprocal
);

    localparam int STEPS = 8;

    logic [23:0] first_remainder;
    logic [22:0] early_divisor;
    logic [24:0] early_triple;
    logic [22:0] late_divisor;
    logic [24:0] late_triple;
    logic [1:0]  last_digit;
    logic        power_of_two;

    // Take two quotient bits of the restoring division at once. The three
    // trial subtractions run in parallel, so a stage costs one subtraction.
    function automatic logic [25:0] divide_step(
        input logic [23:0] partial,
        input logic [22:0] divide_by,
        input logic [24:0] triple
    );
        logic [25:0] shifted;
        logic [25:0] minus_one;
        logic [25:0] minus_two;
        logic [25:0] minus_three;
        logic [1:0]  digit;
        logic [25:0] kept;
        shifted = {1'b0, partial, 1'b0};
        minus_one = shifted - {3'b000, divide_by};
        minus_two = shifted - {2'b00, divide_by, 1'b0};
        minus_three = shifted - {1'b0, triple};
        if (!minus_three[25]) begin
            digit = 2'd3;
            kept = minus_three;
        end
        else if (!minus_two[25]) begin
            digit = 2'd2;
            kept = minus_two;
        end
        else if (!minus_one[25]) begin
            digit = 2'd1;
            kept = minus_one;
        end
        else begin
            digit = 2'd0;
            kept = shifted;
        end
        return {digit, 24'(kept << 1)};
    endfunction

    // compare only for the last two quotient bits
    function automatic logic [1:0] last_step(
        input logic [23:0] partial,
        input logic [22:0] divide_by,
        input logic [24:0] triple
    );
        logic [25:0] shifted;
        shifted = {1'b0, partial, 1'b0};
        if (shifted >= {1'b0, triple}) begin
            return 2'd3;
        end
        else if (shifted >= {2'b00, divide_by, 1'b0}) begin
            return 2'd2;
        end
        else if (shifted >= {3'b000, divide_by}) begin
            return 2'd1;
        end
        else begin
            return 2'd0;
        end
    endfunction

    // The divisor is normalized, so bit 17 of 2^39 / divisor is set only for
    // 2^22 and bit 16 for every other value. The remainder after bit 16 is
    // 2^16 * (2^23 - divisor), kept here scaled to 2 * (2^23 - divisor).
    always_ff @(posedge stage_clock[0]) begin
        first_remainder <= {~divisor + 23'd1, 1'b0};
        early_divisor <= divisor;
        early_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end

    // Clusters arrive at least 4 cycles apart, so the divisor is copied only
    // every fourth stage, and each copy serves the four stages after it.
    always_ff @(posedge stage_clock[4]) begin
        late_divisor <= early_divisor;
        late_triple <= early_triple;
    end

    // divide two quotient bits a stage
    for (genvar step = 1; step < STEPS; step++) begin : gen_step
        logic [23:0] partial;
        logic [22:0] divide_by;
        logic [24:0] triple;
        logic [25:0] result;
        logic [23:0] remainder;
        logic [2*step-1:0] quotient;

        if (step == 1) begin : gen_first
            assign partial = first_remainder;
            always_ff @(posedge stage_clock[step]) begin
                quotient <= result[25:24];
            end
        end
        else begin : gen_next
            assign partial = gen_step[step - 1].remainder;
            always_ff @(posedge stage_clock[step]) begin
                quotient <= {gen_step[step - 1].quotient, result[25:24]};
            end
        end

        if (step <= 4) begin : gen_early
            assign divide_by = early_divisor;
            assign triple = early_triple;
        end
        else begin : gen_late
            assign divide_by = late_divisor;
            assign triple = late_triple;
        end

        assign result = divide_step(partial, divide_by, triple);

        always_ff @(posedge stage_clock[step]) begin
            remainder <= result[23:0];
        end
    end

    // take the last two bits and select 2^17 for a power of two
    assign last_digit = last_step(gen_step[STEPS - 1].remainder, late_divisor, late_triple);
    assign power_of_two = late_divisor[21:0] == 22'd0;

    always_ff @(posedge stage_clock[STEPS]) begin
        reciprocal <= power_of_two ? 18'h20000 : {2'b01, gen_step[STEPS - 1].quotient, last_digit};
    end

endmodule
