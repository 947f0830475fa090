// Pipelined integer square root

module sfe_square_root #(
    parameter int ROOT_WIDTH = 9
) (
    input  logic [(ROOT_WIDTH+1)/2-1:0] stage_clock,
    input  logic [2*ROOT_WIDTH-1:0]     radicand,
    output logic [ROOT_WIDTH-1:0]       root
);

    localparam int STAGES = (ROOT_WIDTH + 1) / 2;
    localparam int REMAINDER_WIDTH = ROOT_WIDTH + 2;
    localparam int STEP_WIDTH = REMAINDER_WIDTH + 2;

    // take one root bit from the next pair of radicand bits
    function automatic logic [REMAINDER_WIDTH:0] root_step(
        input logic [REMAINDER_WIDTH-1:0] remainder,
        input logic [ROOT_WIDTH-1:0]      partial_root,
        input logic [1:0]                 pair
    );
        logic [STEP_WIDTH-1:0]      shifted;
        logic [STEP_WIDTH-1:0]      trial;
        logic                       root_bit;
        logic [REMAINDER_WIDTH-1:0] kept;
        shifted = {remainder, pair};
        trial = STEP_WIDTH'({partial_root, 2'b01});
        root_bit = shifted >= trial;
        kept = root_bit ? shifted[REMAINDER_WIDTH-1:0] - trial[REMAINDER_WIDTH-1:0] : shifted[REMAINDER_WIDTH-1:0];
        return {root_bit, kept};
    endfunction

    // compare only for the last root bit
    function automatic logic last_step(
        input logic [REMAINDER_WIDTH-1:0] remainder,
        input logic [ROOT_WIDTH-1:0]      partial_root,
        input logic [1:0]                 pair
    );
        return {remainder, pair} >= STEP_WIDTH'({partial_root, 2'b01});
    endfunction

    // resolve two root bits a stage, the last stage one bit for an odd width
    for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
        localparam int DONE = 2 * stage;
        localparam int STEPS = (ROOT_WIDTH - DONE < 2) ? ROOT_WIDTH - DONE : 2;
        localparam int LEFT = ROOT_WIDTH - DONE - STEPS;
        localparam int PAIRS_WIDTH = 2 * (ROOT_WIDTH - DONE);

        logic [REMAINDER_WIDTH-1:0] remainder_in;
        logic [ROOT_WIDTH-1:0]      root_in;
        logic [PAIRS_WIDTH-1:0]     pairs_in;
        logic [DONE+STEPS-1:0]      root_register;

        if (stage == 0) begin : gen_first
            assign remainder_in = '0;
            assign root_in = '0;
            assign pairs_in = radicand;
        end
        else begin : gen_next
            assign remainder_in = gen_stage[stage - 1].gen_pass.remainder_register;
            assign root_in = ROOT_WIDTH'(gen_stage[stage - 1].root_register);
            assign pairs_in = gen_stage[stage - 1].gen_pass.pairs_register;
        end

        if (LEFT > 0) begin : gen_pass
            logic [REMAINDER_WIDTH:0]   first;
            logic [REMAINDER_WIDTH:0]   second;
            logic [REMAINDER_WIDTH-1:0] remainder_register;
            logic [2*LEFT-1:0]          pairs_register;

            assign first = root_step(remainder_in, root_in, pairs_in[PAIRS_WIDTH-1 -: 2]);
            assign second = root_step(first[REMAINDER_WIDTH-1:0], {root_in[ROOT_WIDTH-2:0], first[REMAINDER_WIDTH]}, pairs_in[PAIRS_WIDTH-3 -: 2]);

            always_ff @(posedge stage_clock[stage]) begin
                remainder_register <= second[REMAINDER_WIDTH-1:0];
                pairs_register <= pairs_in[2*LEFT-1:0];
                root_register <= (DONE + STEPS)'({root_in, first[REMAINDER_WIDTH], second[REMAINDER_WIDTH]});
            end
        end
        else if (STEPS == 2) begin : gen_last_two
            logic [REMAINDER_WIDTH:0] first;
            logic                     second;

            assign first = root_step(remainder_in, root_in, pairs_in[PAIRS_WIDTH-1 -: 2]);
            assign second = last_step(first[REMAINDER_WIDTH-1:0], {root_in[ROOT_WIDTH-2:0], first[REMAINDER_WIDTH]}, pairs_in[PAIRS_WIDTH-3 -: 2]);

            always_ff @(posedge stage_clock[stage]) begin
                root_register <= (DONE + STEPS)'({root_in, first[REMAINDER_WIDTH], second});
            end
        end
        else begin : gen_last_one
            logic first;

            assign first = last_step(remainder_in, root_in, pairs_in);

            always_ff @(posedge stage_clock[stage]) begin
                root_register <= (DONE + STEPS)'({root_in, first});
            end
        end
    end

    assign root = gen_stage[STAGES - 1].root_register;

endmodule
