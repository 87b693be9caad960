// Bank aligner. Beat k of a block may only be written in phase k, so each beat waits in a
// two-stage delay line until the next cycle's phase equals its index. That happens within three
// cycles of its arrival, and only one of three consecutive arrivals can match, so the write
// register takes at most one beat a cycle and the beats stay in order. The block's slot and
// service ride along with every beat, and the enqueue request follows the write of beat 2.
module bank_aligner (
    input  logic         clk,
    input  logic         reset_n,
    input  logic [1:0]   slot_phase,
    input  logic         aligned_valid,
    input  logic [1:0]   aligned_index,
    input  logic [511:0] aligned_data,
    input  logic         block_start,
    input  logic [7:0]   block_slot,
    input  logic [10:0]  block_service,
    output logic         write_valid,
    output logic [7:0]   write_slot,
    output logic [511:0] write_data,
    output logic         enqueue_valid,
    output logic [10:0]  enqueue_service,
    output logic [7:0]   enqueue_slot
);

    localparam logic [1:0] SPARE_BEAT = 2'd3;

    // current block
    logic        block_pass;
    logic [7:0]  pass_slot;
    logic [10:0] pass_service;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            block_pass <= 1'b0;
        end else if (aligned_valid && (aligned_index == 2'd0)) begin
            block_pass <= block_start;
        end
    end

    always_ff @(posedge clk) begin
        if (aligned_valid && (aligned_index == 2'd0)) begin
            pass_slot    <= block_slot;
            pass_service <= block_service;
        end
    end

    // arriving beat
    logic        arrive_present;
    logic        arrive_pass;
    logic [7:0]  arrive_slot;
    logic [10:0] arrive_service;

    assign arrive_present = aligned_valid && (aligned_index != SPARE_BEAT);
    assign arrive_pass = (aligned_index == 2'd0) ? block_start : block_pass;
    assign arrive_slot = (aligned_index == 2'd0) ? block_slot : pass_slot;
    assign arrive_service = (aligned_index == 2'd0) ? block_service : pass_service;

    // phase of the next cycle
    logic [1:0] next_phase;

    assign next_phase = (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;

    // Every beat goes through the delay line, passed or not, so the write register's load
    // enable depends only on indices and the phase. The pass bit only sets write_valid.
    logic         first_present;
    logic         first_pass;
    logic [1:0]   first_index;
    logic [7:0]   first_slot;
    logic [10:0]  first_service;
    logic [511:0] first_data;
    logic         second_present;
    logic         second_pass;
    logic [1:0]   second_index;
    logic [7:0]   second_slot;
    logic [10:0]  second_service;
    logic [511:0] second_data;

    logic take_arrive;
    logic take_first;
    logic take_second;

    assign take_arrive = arrive_present && (aligned_index == next_phase);
    assign take_first = first_present && (first_index == next_phase);
    assign take_second = second_present && (second_index == next_phase);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            first_present  <= 1'b0;
            second_present <= 1'b0;
        end else begin
            first_present  <= arrive_present && !take_arrive;
            second_present <= first_present && !take_first;
        end
    end

    always_ff @(posedge clk) begin
        first_pass     <= arrive_pass;
        first_index    <= aligned_index;
        first_slot     <= arrive_slot;
        first_service  <= arrive_service;
        first_data     <= aligned_data;
        second_pass    <= first_pass;
        second_index   <= first_index;
        second_slot    <= first_slot;
        second_service <= first_service;
        second_data    <= first_data;
    end

    // A beat that reaches the second stage always matches the next phase there.
    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert (!second_present || take_second);
            assert (!(take_arrive && take_first) && !(take_arrive && take_second) && !(take_first && take_second));
        end
    end

    // write register
    logic         take_pass;
    logic [1:0]   take_index;
    logic [7:0]   take_slot;
    logic [10:0]  take_service;
    logic [511:0] take_data;

    always_comb begin
        take_pass    = take_arrive && arrive_pass;
        take_index   = aligned_index;
        take_slot    = arrive_slot;
        take_service = arrive_service;
        take_data    = aligned_data;
        if (take_second) begin
            take_pass    = second_pass;
            take_index   = second_index;
            take_slot    = second_slot;
            take_service = second_service;
            take_data    = second_data;
        end else if (take_first) begin
            take_pass    = first_pass;
            take_index   = first_index;
            take_slot    = first_slot;
            take_service = first_service;
            take_data    = first_data;
        end
    end

    logic take_any;

    assign take_any = take_arrive || take_first || take_second;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= take_pass;
        end
    end

    always_ff @(posedge clk) begin
        if (take_any) begin
            write_slot <= take_slot;
            write_data <= take_data;
        end
    end

    // enqueue after beat 2
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            enqueue_valid <= 1'b0;
        end else begin
            enqueue_valid <= write_valid && (slot_phase == 2'd2);
        end
    end

    always_ff @(posedge clk) begin
        if (take_any && (take_index == 2'd2)) begin
            enqueue_slot    <= take_slot;
            enqueue_service <= take_service;
        end
    end

endmodule
