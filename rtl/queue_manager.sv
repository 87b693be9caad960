// Queue manager of the buffer slots, the service queues and their context memories
//
// We link each accepted block behind its service's tail in the slot links and offer the heads of the non-empty
// services to the four egress ports through per-port rings. In each three-cycle slot the enqueue reads its
// context in phase 0, updates it in phase 1 and writes it in phase 2, while the dequeue has chosen its port in
// phase 0 and pops in phase 1, so the enqueue always decides against the dequeue's result. After reset the
// three context memories are cleared, with init_busy high, before any block or APB access is taken.
module queue_manager (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [1:0]  slot_phase,
    output logic        init_busy,

    // slot allocation
    output logic [7:0]  alloc_slot,
    output logic        alloc_ok,
    input  logic        alloc_take,

    // enqueue
    input  logic        enqueue_valid,
    input  logic [10:0] enqueue_service,
    input  logic [7:0]  enqueue_slot,
    input  logic [23:0] time_of_day,
    input  logic [8:0]  port_cap [4],

    // dequeue
    input  logic [3:0]  dequeue_ready,
    output logic        dequeue_valid,
    output logic [1:0]  dequeue_port,
    output logic [7:0]  dequeue_slot,
    output logic [10:0] dequeue_service,
    output logic [38:0] dequeue_rate,

    // slot release from the egress
    input  logic        release_valid,
    input  logic [7:0]  release_slot,
    input  logic [1:0]  release_port,

    // context window
    input  logic        context_request,
    input  logic        context_write,
    input  logic [1:0]  context_table,
    input  logic [10:0] context_index,
    input  logic [38:0] context_write_data,
    output logic        context_done,
    output logic [38:0] context_read_data,

    // status and events
    output logic [8:0]  free_slots,
    output logic [8:0]  port_slots [4],
    output logic        drop_disabled_event,
    output logic        drop_cap_event,
    output logic        accept_event
);

    // The counts are incremented straight from the macro's read data in the loop's critical cycle, so the
    // carry is written as a prefix tree and not as an adder's ripple chain.
    function automatic logic [25:0] increment(input logic [25:0] value);
        logic [25:0] all_ones;
        all_ones = value;
        for (int span = 1; span < 26; span = span * 2) begin
            for (int i = 25; i >= span; i--) begin
                all_ones[i] = all_ones[i] & all_ones[i - span];
            end
        end
        increment = value ^ {all_ones[24:0], 1'b1};
    endfunction

    logic phase_0;
    logic phase_1;
    logic phase_2;

    assign phase_0 = slot_phase == 2'd0;
    assign phase_1 = slot_phase == 2'd1;
    assign phase_2 = slot_phase == 2'd2;

    // context clearing after reset
    logic [11:0] init_count;
    logic        init_write;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            init_busy <= 1'b1;
            init_count <= '0;
        end else if (init_busy) begin
            if (init_count[11]) begin
                init_busy <= 1'b0;
            end else begin
                init_count <= init_count + 12'd1;
            end
        end
    end

    assign init_write = init_busy & ~init_count[11];

    // memories
    logic        enqueue_enable;
    logic        enqueue_write;
    logic [10:0] enqueue_address;
    logic [38:0] enqueue_write_data;
    logic [38:0] enqueue_read_data;

    logic        dequeue_enable;
    logic        dequeue_write;
    logic [10:0] dequeue_address;
    logic [38:0] dequeue_write_data;
    logic [38:0] dequeue_read_data;

    logic        rate_enable;
    logic        rate_write;
    logic [10:0] rate_address;
    logic [38:0] rate_write_data;
    logic [38:0] rate_read_data;

    logic        link_enable;
    logic        link_write;
    logic [7:0]  link_address;
    logic [31:0] link_write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] link_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_2048x39 u_enqueue_context (
        .clk        (clk),
        .enable     (enqueue_enable),
        .write      (enqueue_write),
        .address    (enqueue_address),
        .write_data (enqueue_write_data),
        .read_data  (enqueue_read_data)
    );

    sram_2048x39 u_dequeue_context (
        .clk        (clk),
        .enable     (dequeue_enable),
        .write      (dequeue_write),
        .address    (dequeue_address),
        .write_data (dequeue_write_data),
        .read_data  (dequeue_read_data)
    );

    sram_2048x39 u_rate_context (
        .clk        (clk),
        .enable     (rate_enable),
        .write      (rate_write),
        .address    (rate_address),
        .write_data (rate_write_data),
        .read_data  (rate_read_data)
    );

    sram_256x32 u_slot_links (
        .clk        (clk),
        .enable     (link_enable),
        .write      (link_write),
        .address    (link_address),
        .write_data (link_write_data),
        .read_data  (link_read_data)
    );

    // context window
    logic        command_write;
    logic [10:0] command_index;
    logic [38:0] command_data;
    logic        window_enqueue_load;
    logic        window_enqueue_write_back;
    logic        window_enqueue_merge;
    logic        window_enqueue_write;
    logic        window_dequeue_load;
    logic        window_dequeue_write;
    logic        window_rate_load;

    context_window u_context_window (
        .clk                 (clk),
        .reset_n             (reset_n),
        .slot_phase          (slot_phase),
        .context_request     (context_request),
        .context_write       (context_write),
        .context_table       (context_table),
        .context_index       (context_index),
        .context_write_data  (context_write_data),
        .context_done        (context_done),
        .context_read_data   (context_read_data),
        .command_write       (command_write),
        .command_index       (command_index),
        .command_data        (command_data),
        .enqueue_load        (window_enqueue_load),
        .enqueue_write_back  (window_enqueue_write_back),
        .enqueue_merge       (window_enqueue_merge),
        .enqueue_write       (window_enqueue_write),
        .dequeue_load        (window_dequeue_load),
        .dequeue_write       (window_dequeue_write),
        .rate_load           (window_rate_load),
        .enqueue_read_data   (enqueue_read_data),
        .dequeue_read_data   (dequeue_read_data),
        .rate_read_data      (rate_read_data)
    );

    // enqueue requests wait for the next slot boundary
    logic        pending_valid;
    logic [10:0] pending_service;
    logic [7:0]  pending_slot;
    logic        launch_valid;
    logic [10:0] launch_service;
    logic [7:0]  launch_slot;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending_valid <= 1'b0;
        end else if (enqueue_valid) begin
            pending_valid <= 1'b1;
        end else if (phase_2) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (enqueue_valid) begin
            pending_service <= enqueue_service;
            pending_slot <= enqueue_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            launch_valid <= 1'b0;
        end else if (phase_2) begin
            launch_valid <= pending_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_2) begin
            launch_service <= pending_service;
            launch_slot <= pending_slot;
        end
    end

    // queue structures
    logic        start_valid;
    logic [10:0] start_service;
    logic        pop_valid;
    logic        refill_read;
    logic [7:0]  refill_address;
    logic        queue_nonempty;
    logic        commit_valid;
    logic        commit_first;
    logic [1:0]  commit_port;
    logic [7:0]  commit_tail;

    port_rings u_port_rings (
        .clk                  (clk),
        .reset_n              (reset_n),
        .slot_phase           (slot_phase),
        .dequeue_ready        (dequeue_ready),
        .start_valid          (start_valid),
        .start_service        (start_service),
        .pop_valid            (pop_valid),
        .pop_port             (dequeue_port),
        .pop_slot             (dequeue_slot),
        .pop_service          (dequeue_service),
        .refill_read          (refill_read),
        .refill_address       (refill_address),
        .link_read_data       (link_read_data[18:0]),
        .lookup_next_service  (pending_service),
        .lookup_service       (launch_service),
        .queue_nonempty       (queue_nonempty),
        .commit_valid         (commit_valid),
        .commit_first         (commit_first),
        .commit_port          (commit_port),
        .commit_service       (launch_service),
        .commit_slot          (launch_slot),
        .commit_tail          (commit_tail)
    );

    // Enqueue update in phase 1, straight from the context read. An enqueue-context write from APB that is
    // presented in this same cycle is not in the word read, so its enable and port are taken from the command.
    logic [3:0]  port_full;
    logic        override;
    logic        service_enable;
    logic [1:0]  service_port;
    logic [1:0]  queue_port;
    logic        over_cap;
    logic        accept;
    logic [25:0] enqueue_count;
    logic [38:0] enqueue_word;

    assign override = window_enqueue_write && command_index == launch_service;
    assign service_enable = override ? command_data[38] : enqueue_read_data[38];
    assign service_port = override ? command_data[37:36] : enqueue_read_data[37:36];
    assign queue_port = queue_nonempty ? enqueue_read_data[35:34] : service_port;
    assign over_cap = port_full[queue_port];
    assign accept = phase_1 & launch_valid & service_enable & ~over_cap;
    assign enqueue_count = increment(enqueue_read_data[25:0]);
    assign enqueue_word = {service_enable, service_port, queue_port, launch_slot, enqueue_count};

    // enqueue outcome, in phase 2
    logic slot_drop;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            commit_valid <= 1'b0;
            slot_drop <= 1'b0;
            drop_disabled_event <= 1'b0;
            drop_cap_event <= 1'b0;
        end else begin
            commit_valid <= accept;
            slot_drop <= phase_1 & launch_valid & ~accept;
            drop_disabled_event <= phase_1 & launch_valid & ~service_enable;
            drop_cap_event <= phase_1 & launch_valid & service_enable & over_cap;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_1) begin
            commit_first <= ~queue_nonempty;
            commit_port <= queue_port;
            commit_tail <= enqueue_read_data[33:26];
        end
    end

    assign accept_event = commit_valid;

    // slots held by each port
    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (!reset_n) begin
                port_slots[p] <= '0;
            end else begin
                port_slots[p] <= port_slots[p]
                               + 9'(commit_valid && commit_port == 2'(p))
                               - 9'(release_valid && release_port == 2'(p));
            end
            port_full[p] <= port_slots[p] >= port_cap[p];
        end
    end

    slot_allocator u_slot_allocator (
        .clk            (clk),
        .reset_n        (reset_n),
        .take           (alloc_take),
        .release_valid  (release_valid),
        .release_slot   (release_slot),
        .drop_valid     (slot_drop),
        .drop_slot      (launch_slot),
        .alloc_slot     (alloc_slot),
        .alloc_ok       (alloc_ok),
        .free_slots     (free_slots)
    );

    // Enqueue context pins: loop read in phase 0, APB in phase 1, loop write in phase 2. The word of an APB
    // write waits in the write data register from its read to its write back. If the loop writes the same
    // entry in between, the loop's tail, queue port and count go into that word.
    logic        loop_write_same;
    logic [38:0] window_word;

    assign loop_write_same = enqueue_enable && enqueue_write && enqueue_address == command_index;
    assign window_word = {command_data[38:36],
                          loop_write_same ? enqueue_write_data[35:0] : enqueue_read_data[35:0]};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            enqueue_enable <= 1'b0;
            enqueue_write <= 1'b0;
        end else if (init_busy) begin
            enqueue_enable <= init_write;
            enqueue_write <= 1'b1;
        end else if (phase_2) begin
            enqueue_enable <= pending_valid;
            enqueue_write <= 1'b0;
        end else if (phase_0) begin
            enqueue_enable <= window_enqueue_load;
            enqueue_write <= window_enqueue_write_back;
        end else begin
            enqueue_enable <= accept;
            enqueue_write <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (init_busy) begin
            enqueue_address <= init_count[10:0];
            enqueue_write_data <= '0;
        end else if (phase_2) begin
            enqueue_address <= pending_service;
            if (window_enqueue_merge) begin
                enqueue_write_data <= window_word;
            end
        end else if (phase_0) begin
            enqueue_address <= command_index;
        end else begin
            enqueue_address <= launch_service;
            enqueue_write_data <= enqueue_word;
        end
    end

    // rate context pins, APB in phase 0, dequeue read in phase 1, enqueue write in phase 2
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            rate_enable <= 1'b0;
            rate_write <= 1'b0;
        end else if (init_busy) begin
            rate_enable <= init_write;
            rate_write <= 1'b1;
        end else if (phase_2) begin
            rate_enable <= window_rate_load;
            rate_write <= command_write;
        end else if (phase_0) begin
            rate_enable <= start_valid;
            rate_write <= 1'b0;
        end else begin
            rate_enable <= accept;
            rate_write <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (init_busy) begin
            rate_address <= init_count[10:0];
            rate_write_data <= '0;
        end else if (phase_2) begin
            rate_address <= command_index;
            rate_write_data <= command_data;
        end else if (phase_0) begin
            rate_address <= start_service;
        end else begin
            rate_address <= launch_service;
            rate_write_data <= {enqueue_count[14:0], time_of_day};
        end
    end

    // descriptor to the egress, one slot after the choice
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            dequeue_valid <= 1'b0;
        end else begin
            dequeue_valid <= phase_2 & pop_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_2 && pop_valid) begin
            dequeue_rate <= rate_read_data;
        end
    end

    // Dequeue context pins: loop read in phase 0 of the slot after the choice, APB in phase 1, loop write in
    // phase 2. An APB write to the entry in phase 1 wins over the loop's write, which then is dropped.
    logic        count_valid;
    logic [10:0] count_service;
    logic [25:0] dequeue_count;

    assign dequeue_count = increment(dequeue_read_data[25:0]);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_valid <= 1'b0;
        end else if (phase_2) begin
            count_valid <= pop_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_2) begin
            count_service <= dequeue_service;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            dequeue_enable <= 1'b0;
            dequeue_write <= 1'b0;
        end else if (init_busy) begin
            dequeue_enable <= init_write;
            dequeue_write <= 1'b1;
        end else if (phase_2) begin
            dequeue_enable <= pop_valid;
            dequeue_write <= 1'b0;
        end else if (phase_0) begin
            dequeue_enable <= window_dequeue_load;
            dequeue_write <= command_write;
        end else begin
            dequeue_enable <= count_valid & ~(window_dequeue_write && command_index == count_service);
            dequeue_write <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (init_busy) begin
            dequeue_address <= init_count[10:0];
            dequeue_write_data <= '0;
        end else if (phase_2) begin
            dequeue_address <= dequeue_service;
        end else if (phase_0) begin
            dequeue_address <= command_index;
            dequeue_write_data <= {13'd0, command_data[25:0]};
        end else begin
            dequeue_address <= count_service;
            dequeue_write_data <= {13'd0, dequeue_count};
        end
    end

    // Slot link pins: head refill read in phase 0, new slot in phase 1, old tail in phase 2. The new slot's
    // word carries only its service until a later block links behind it.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            link_enable <= 1'b0;
            link_write <= 1'b0;
        end else if (phase_2) begin
            link_enable <= refill_read;
            link_write <= 1'b0;
        end else if (phase_0) begin
            link_enable <= launch_valid;
            link_write <= 1'b1;
        end else begin
            link_enable <= accept & queue_nonempty;
            link_write <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (phase_2) begin
            link_address <= refill_address;
        end else if (phase_0) begin
            link_address <= launch_slot;
            link_write_data <= {13'd0, launch_service, 8'd0};
        end else begin
            link_address <= enqueue_read_data[33:26];
            link_write_data <= {13'd0, launch_service, launch_slot};
        end
    end

    single_pending: assert property (@(posedge clk) disable iff (!reset_n)
        !(enqueue_valid && pending_valid) || phase_2);

endmodule
