// Service rings of the four egress ports and the queue maps that the enqueue and dequeue share.
//
// Each port has a ring threaded by next-active pointers through the head slots of its non-empty services, and
// the non-empty map and a tail flag for each slot say where queues end. In each slot a port is chosen in
// phase 0, its ring is popped and the service's next slot re-appended in phase 1, and the enqueue commits in
// phase 2 against those updated flops. Every port keeps a copy of its head's link word, tail flag and
// next-active pointer, refilled through the slot links after each pop, so a choice needs no memory read.
module port_rings (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [1:0]  slot_phase,

    // port choice and pop
    input  logic [3:0]  dequeue_ready,
    output logic        start_valid,
    output logic [10:0] start_service,
    output logic        pop_valid,
    output logic [1:0]  pop_port,
    output logic [7:0]  pop_slot,
    output logic [10:0] pop_service,

    // head refill
    output logic        refill_read,
    output logic [7:0]  refill_address,
    input  logic [18:0] link_read_data,

    // non-empty lookup for the enqueue
    input  logic [10:0] lookup_next_service,
    input  logic [10:0] lookup_service,
    output logic        queue_nonempty,

    // enqueue commit
    input  logic        commit_valid,
    input  logic        commit_first,
    input  logic [1:0]  commit_port,
    input  logic [10:0] commit_service,
    input  logic [7:0]  commit_slot,
    input  logic [7:0]  commit_tail
);

    logic phase_choose;
    logic phase_pop;
    logic phase_commit;

    assign phase_choose = slot_phase == 2'd0;
    assign phase_pop = slot_phase == 2'd1;
    assign phase_commit = slot_phase == 2'd2;

    // queue maps and rings
    logic [31:0]  nonempty_rows [64];
    logic [255:0] tail_flag;
    logic [7:0]   next_active [256];
    logic [7:0]   ring_head [4];
    logic [7:0]   ring_tail [4];
    logic [3:0]   ring_nonempty;

    // head copies
    logic [10:0]  head_service [4];
    logic [7:0]   head_next [4];
    logic [3:0]   head_last;
    logic [7:0]   head_ring_next [4];

    // round robin choice
    logic [1:0] last_port;
    logic [3:0] eligible;
    logic       grant_valid;
    logic [1:0] grant_port;

    always_comb begin
        eligible = dequeue_ready & ring_nonempty;
        if (pop_valid) begin
            eligible[pop_port] = 1'b0;
        end
    end

    always_comb begin
        grant_valid = 1'b0;
        grant_port = last_port;
        for (int i = 4; i >= 1; i--) begin
            if (eligible[last_port + 2'(i)]) begin
                grant_valid = 1'b1;
                grant_port = last_port + 2'(i);
            end
        end
    end

    assign start_valid = phase_choose & grant_valid;
    assign start_service = head_service[grant_port];

    // The choice holds for three cycles, which also marks the port as in flight until its descriptor leaves.
    logic       pop_last;
    logic       pop_single;
    logic [7:0] pop_next;
    logic [7:0] pop_ring_next;
    logic       pop_now;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pop_valid <= 1'b0;
            last_port <= 2'd0;
        end else if (phase_choose) begin
            pop_valid <= grant_valid;
            if (grant_valid) begin
                last_port <= grant_port;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase_choose) begin
            pop_port <= grant_port;
            pop_slot <= ring_head[grant_port];
            pop_service <= head_service[grant_port];
            pop_next <= head_next[grant_port];
            pop_last <= head_last[grant_port];
            pop_ring_next <= head_ring_next[grant_port];
            pop_single <= ring_head[grant_port] == ring_tail[grant_port];
        end
    end

    assign pop_now = phase_pop & pop_valid;

    // ring registers
    logic append_now;

    assign append_now = phase_commit & commit_valid & commit_first;

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (!reset_n) begin
                ring_nonempty[p] <= 1'b0;
            end else if (pop_now && pop_port == 2'(p) && pop_last && pop_single) begin
                ring_nonempty[p] <= 1'b0;
            end else if (append_now && commit_port == 2'(p)) begin
                ring_nonempty[p] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (pop_now && pop_port == 2'(p)) begin
                if (!pop_single) begin
                    ring_head[p] <= pop_ring_next;
                end else if (!pop_last) begin
                    ring_head[p] <= pop_next;
                end
                if (!pop_last) begin
                    ring_tail[p] <= pop_next;
                end
            end
            if (append_now && commit_port == 2'(p)) begin
                if (!ring_nonempty[p]) begin
                    ring_head[p] <= commit_slot;
                end
                ring_tail[p] <= commit_slot;
            end
        end
    end

    // next-active pointers
    logic       pointer_write;
    logic [7:0] pointer_address;
    logic [7:0] pointer_data;

    always_comb begin
        pointer_write = 1'b0;
        pointer_address = ring_tail[pop_port];
        pointer_data = pop_next;
        if (pop_now && !pop_last && !pop_single) begin
            pointer_write = 1'b1;
        end
        if (append_now && ring_nonempty[commit_port]) begin
            pointer_write = 1'b1;
            pointer_address = ring_tail[commit_port];
            pointer_data = commit_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (pointer_write) begin
            next_active[pointer_address] <= pointer_data;
        end
    end

    // tail flags
    always_ff @(posedge clk) begin
        if (phase_commit && commit_valid) begin
            tail_flag[commit_slot] <= 1'b1;
            if (!commit_first) begin
                tail_flag[commit_tail] <= 1'b0;
            end
        end
    end

    // non-empty map
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int r = 0; r < 64; r++) begin
                nonempty_rows[r] <= '0;
            end
        end else begin
            if (pop_now && pop_last) begin
                nonempty_rows[pop_service[10:5]][pop_service[4:0]] <= 1'b0;
            end
            if (append_now) begin
                nonempty_rows[commit_service[10:5]][commit_service[4:0]] <= 1'b1;
            end
        end
    end

    // The lookup reads a row in phase 2 and the bit in phase 0. The row misses the set made at its own edge,
    // so that set is carried beside it, and the clear made by this slot's pop is applied in phase 1.
    logic [31:0] lookup_row;
    logic        lookup_set;
    logic        lookup_nonempty;

    always_ff @(posedge clk) begin
        if (phase_commit) begin
            lookup_row <= nonempty_rows[lookup_next_service[10:5]];
            lookup_set <= append_now && commit_service == lookup_next_service;
        end
        if (phase_choose) begin
            lookup_nonempty <= lookup_row[lookup_service[4:0]] | lookup_set;
        end
    end

    assign queue_nonempty = lookup_nonempty & ~(pop_valid & pop_last & pop_service == lookup_service);

    // head refill, address in phase 2, link read in phase 0, copy in phase 1
    logic       refill_pending;
    logic [1:0] refill_port;
    logic       refill_active;
    logic [1:0] refill_active_port;
    logic [7:0] refill_slot;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            refill_pending <= 1'b0;
            refill_active <= 1'b0;
        end else begin
            if (phase_pop) begin
                refill_pending <= pop_valid & ~(pop_last & pop_single);
            end
            if (phase_commit) begin
                refill_active <= refill_pending;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase_pop) begin
            refill_port <= pop_port;
        end
        if (phase_commit) begin
            refill_active_port <= refill_port;
            refill_slot <= ring_head[refill_port];
        end
    end

    assign refill_read = phase_commit & refill_pending;
    assign refill_address = ring_head[refill_port];

    // head copies
    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (phase_pop && refill_active && refill_active_port == 2'(p)) begin
                head_service[p] <= link_read_data[18:8];
                head_next[p] <= link_read_data[7:0];
                head_last[p] <= tail_flag[refill_slot];
                head_ring_next[p] <= next_active[refill_slot];
            end
            if (append_now && commit_port == 2'(p)) begin
                if (!ring_nonempty[p]) begin
                    head_service[p] <= commit_service;
                    head_last[p] <= 1'b1;
                end else if (ring_head[p] == ring_tail[p]) begin
                    head_ring_next[p] <= commit_slot;
                end
            end
            if (phase_commit && commit_valid && !commit_first && ring_head[p] == commit_tail) begin
                head_next[p] <= commit_slot;
                head_last[p] <= 1'b0;
            end
        end
    end

    refill_before_choice: assert property (@(posedge clk) disable iff (!reset_n)
        !start_valid || !(refill_active && refill_active_port == grant_port));

endmodule
