// Crossbar control

module sfe_crossbar #(
    parameter int NUM_BANKS = 8
) (
    input  logic                            clk,
    input  logic                            reset,
    input  logic [3:0]                      lane_valid,
    // Only the type fields of the port words are decoded here.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [163:0]                    lane_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [3:0]                      l1_valid,
    input  logic [3:0][3:0]                 l1_bank,
    input  logic [3:0]                      l2_valid,
    input  logic [3:0][3:0]                 l2_bank,
    input  logic                            event_reopen,
    output logic                            lane_ready,
    output logic                            advance,
    output logic                            end_accepted,
    output logic [NUM_BANKS-1:0][3:0]       push,
    output logic [NUM_BANKS-1:0]            pop_valid,
    output logic [NUM_BANKS-1:0][1:0]       pop_lane,
    output logic                            queues_empty
);

    localparam logic [2:0] TYPE_END = 3'd2;

    logic [3:0][NUM_BANKS-1:0][1:0] occupancy;
    logic [3:0][NUM_BANKS-1:0][1:0] occupancy_next;
    logic [NUM_BANKS-1:0][1:0]      last_served;
    logic [NUM_BANKS-1:0][3:0]      request;
    logic [NUM_BANKS-1:0][3:0]      pop;

    logic [3:0]      next_valid;
    logic [3:0][3:0] next_bank;
    logic [3:0]      lane_room;
    logic            advance_next;

    logic [3:0]      end_word;
    logic            end_transfer;
    logic            event_open;
    logic            event_open_next;
    logic            ready;

    // pick the first request after the last lane served
    function automatic logic [1:0] round_robin(input logic [3:0] requests, input logic [1:0] last);
        logic [1:0] choice;
        choice = last;
        for (int offset = 3; offset >= 1; offset--) begin
            if (requests[last + 2'(offset)]) begin
                choice = last + 2'(offset);
            end
        end
        return choice;
    endfunction

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
        for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
            // push the L2 word into its queue
            assign push[bank][lane] = advance & l2_valid[lane] & (l2_bank[lane] == 4'(bank));

            // pop the granted queue
            assign request[bank][lane] = occupancy[lane][bank] != 2'd0;
            assign pop[bank][lane] = pop_valid[bank] & (pop_lane[bank] == 2'(lane));

            // count the words held
            assign occupancy_next[lane][bank] = occupancy[lane][bank] + 2'(push[bank][lane]) - 2'(pop[bank][lane]);
        end

        // arbitrate the bank round-robin
        assign pop_valid[bank] = |request[bank];
        assign pop_lane[bank] = round_robin(request[bank], last_served[bank]);

        always_ff @(posedge clk) begin
            if (reset) begin
                last_served[bank] <= 2'd3;
            end
            else if (pop_valid[bank]) begin
                last_served[bank] <= pop_lane[bank];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            occupancy <= '0;
        end
        else begin
            occupancy <= occupancy_next;
        end
    end

    assign queues_empty = occupancy == '0;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_room
        logic [NUM_BANKS-1:0][1:0] lane_occupancy;

        // find the queue of the word that L2 will hold
        assign next_valid[lane] = advance ? l1_valid[lane] : l2_valid[lane];
        assign next_bank[lane] = advance ? l1_bank[lane] : l2_bank[lane];
        assign lane_occupancy = occupancy_next[lane];
        assign lane_room[lane] = ~next_valid[lane] | (lane_occupancy[next_bank[lane]] != 2'd2);

        // decode an end-of-event word at the port
        assign end_word[lane] = lane_valid[lane] & (lane_data[41 * lane + 38 +: 3] == TYPE_END);
    end

    assign advance_next = &lane_room;
    assign end_transfer = lane_ready & (|end_word);
    assign event_open_next = ~end_transfer & (event_open | event_reopen);

    // register the enables
    always_ff @(posedge clk) begin
        if (reset) begin
            advance <= 1'b0;
            ready <= 1'b0;
            event_open <= 1'b0;
            end_accepted <= 1'b0;
        end
        else begin
            advance <= advance_next;
            ready <= advance_next & event_open_next;
            event_open <= event_open_next;
            end_accepted <= end_transfer;
        end
    end

    // drop the port ready in reset
    assign lane_ready = ready & ~reset;

endmodule
