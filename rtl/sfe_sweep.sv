// Sweep sequencer

module sfe_sweep #(
    parameter int NUM_BANKS = 8
) (
    input  logic       clk,
    input  logic       reset,
    input  logic       end_accepted,
    input  logic       lanes_busy,
    input  logic       queues_empty,
    input  logic       banks_busy,
    output logic       event_reopen,
    output logic       sweep_read,
    output logic       sweep_clear,
    output logic [6:0] sweep_address
);

    localparam int NUM_PAIRS = NUM_BANKS / 2;

    // The threshold stage registers the last row NUM_PAIRS + 3 edges after
    // the last sweep cycle: pair skew NUM_PAIRS - 1, then the macro read, the
    // bank read register, the last slice register and the threshold register.
    // The reopen pulse comes in the cycle before that edge, so lane_ready
    // rises in the cycle after it, and the tail between them is NUM_PAIRS + 1.
    localparam int TAIL_CYCLES = NUM_PAIRS + 1;

    typedef enum logic [2:0] {
        STATE_INIT,
        STATE_TAIL,
        STATE_OPEN,
        STATE_DRAIN,
        STATE_SWEEP
    } state_t;

    state_t     state;
    logic [2:0] tail_count;
    logic       idle;

    // register the drain condition
    always_ff @(posedge clk) begin
        if (reset) begin
            idle <= 1'b0;
        end
        else begin
            idle <= ~lanes_busy & queues_empty & ~banks_busy;
        end
    end

    // step the sequencer
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= STATE_INIT;
            tail_count <= '0;
            event_reopen <= 1'b0;
            sweep_read <= 1'b0;
            sweep_clear <= 1'b0;
            sweep_address <= '0;
        end
        else begin
            event_reopen <= 1'b0;
            case (state)
                STATE_INIT: begin
                    sweep_clear <= 1'b1;
                    if (sweep_clear) begin
                        sweep_address <= sweep_address + 7'd1;
                    end
                    if (sweep_clear && sweep_address == 7'd127) begin
                        sweep_clear <= 1'b0;
                        state <= STATE_TAIL;
                    end
                end
                STATE_TAIL: begin
                    tail_count <= tail_count + 3'd1;
                    if (tail_count == 3'(TAIL_CYCLES - 1)) begin
                        tail_count <= '0;
                        event_reopen <= 1'b1;
                        state <= STATE_OPEN;
                    end
                end
                STATE_OPEN: begin
                    if (end_accepted) begin
                        state <= STATE_DRAIN;
                    end
                end
                STATE_DRAIN: begin
                    if (idle) begin
                        sweep_address <= '0;
                        sweep_read <= 1'b1;
                        sweep_clear <= 1'b1;
                        state <= STATE_SWEEP;
                    end
                end
                STATE_SWEEP: begin
                    sweep_address <= sweep_address + 7'd1;
                    if (sweep_address == 7'd127) begin
                        sweep_read <= 1'b0;
                        sweep_clear <= 1'b0;
                        state <= STATE_TAIL;
                    end
                end
                default: begin
                    state <= STATE_INIT;
                end
            endcase
        end
    end

endmodule
