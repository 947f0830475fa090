// Queue group of one bank

module sfe_queue_group (
    input  logic              clk,
    input  logic              reset,
    input  logic              scan_en,
    input  logic [3:0][106:0] lane_word,
    input  logic [3:0]        push,
    input  logic              pop_valid,
    input  logic [1:0]        pop_lane,
    output logic [106:0]      pop_word
);

    logic [3:0]        queue_clk;
    logic [3:0][106:0] newer_word;
    logic [3:0][106:0] older_word;
    logic [3:0][1:0]   count;
    logic [3:0]        pop;
    logic [3:0][106:0] head_word;

    // A push always shifts the queue by one entry, so both entries load with
    // every push and need no load enable. The head is the older entry when
    // the queue is full. The crossbar never pushes into a full queue.
    for (genvar lane = 0; lane < 4; lane++) begin : gen_queue
        sfe_clock_gate u_gate (
            .clk(clk),
            .enable(push[lane] | reset),
            .test_enable(scan_en),
            .gated_clk(queue_clk[lane])
        );

        always_ff @(posedge queue_clk[lane]) begin
            newer_word[lane] <= lane_word[lane];
            older_word[lane] <= newer_word[lane];
        end

        // count the words held
        assign pop[lane] = pop_valid & (pop_lane == 2'(lane));

        always_ff @(posedge clk) begin
            if (reset) begin
                count[lane] <= 2'd0;
            end
            else begin
                count[lane] <= count[lane] + 2'(push[lane]) - 2'(pop[lane]);
            end
        end

        assign head_word[lane] = count[lane][1] ? older_word[lane] : newer_word[lane];
    end

    // select the granted head
    assign pop_word = head_word[pop_lane];

endmodule
