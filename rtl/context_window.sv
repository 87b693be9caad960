// APB context commands on the spare phase of each context memory.
//
// A command waits for its table's APB phase (phase 1 for the enqueue and dequeue contexts, phase 0 for the
// rate context) and then reads or writes the entry. An enqueue-context write reads the entry first and writes
// it back one slot later with only enable and port changed, and meanwhile the queue manager keeps that word
// up to date with the loop's own writes.
module context_window (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [1:0]  slot_phase,

    // command port
    input  logic        context_request,
    input  logic        context_write,
    input  logic [1:0]  context_table,
    input  logic [10:0] context_index,
    input  logic [38:0] context_write_data,
    output logic        context_done,
    output logic [38:0] context_read_data,

    // command held for the memories
    output logic        command_write,
    output logic [10:0] command_index,
    output logic [38:0] command_data,

    // memory accesses
    output logic        enqueue_load,
    output logic        enqueue_write_back,
    output logic        enqueue_merge,
    output logic        enqueue_write,
    output logic        dequeue_load,
    output logic        dequeue_write,
    output logic        rate_load,
    input  logic [38:0] enqueue_read_data,
    input  logic [38:0] dequeue_read_data,
    input  logic [38:0] rate_read_data
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT_PHASE,
        ACCESS,
        READ_DATA,
        WRITE_LOAD,
        WRITE_BACK
    } window_state_t;

    window_state_t state;
    logic [1:0]    command_table;
    logic          load_now;
    logic          direct_write;

    // The memory pins are loaded one cycle ahead of the table's APB phase.
    assign load_now = command_table == 2'd2 ? slot_phase == 2'd2 : slot_phase == 2'd0;
    assign direct_write = command_write && command_table != 2'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (context_request) begin
                        state <= WAIT_PHASE;
                    end
                end
                WAIT_PHASE: begin
                    if (load_now) begin
                        state <= ACCESS;
                    end
                end
                ACCESS: begin
                    if (direct_write) begin
                        state <= IDLE;
                    end else begin
                        state <= READ_DATA;
                    end
                end
                READ_DATA: begin
                    if (command_write) begin
                        state <= WRITE_LOAD;
                    end else begin
                        state <= IDLE;
                    end
                end
                WRITE_LOAD: begin
                    state <= WRITE_BACK;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE && context_request) begin
            command_write <= context_write;
            command_table <= context_table;
            command_index <= context_index;
            command_data <= context_write_data;
        end
    end

    // completion
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            context_done <= 1'b0;
        end else begin
            context_done <= (state == ACCESS && direct_write)
                         || (state == READ_DATA && !command_write)
                         || state == WRITE_BACK;
        end
    end

    always_ff @(posedge clk) begin
        if (state == READ_DATA && !command_write) begin
            case (command_table)
                2'd0: context_read_data <= enqueue_read_data;
                2'd1: context_read_data <= dequeue_read_data;
                2'd2: context_read_data <= rate_read_data;
                default: context_read_data <= '0;
            endcase
        end
    end

    // memory accesses
    assign enqueue_load = (state == WAIT_PHASE && load_now && command_table == 2'd0) || state == WRITE_LOAD;
    assign enqueue_write_back = state == WRITE_LOAD;
    assign enqueue_merge = state == READ_DATA && command_write;
    assign enqueue_write = state == WRITE_BACK;
    assign dequeue_load = state == WAIT_PHASE && load_now && command_table == 2'd1;
    assign dequeue_write = state == ACCESS && command_write && command_table == 2'd1;
    assign rate_load = state == WAIT_PHASE && load_now && command_table == 2'd2;

endmodule
