// APB3 slave in pclk that carries each access into core_clk and back with a pair of toggles.
// The pclk side captures the transfer and flips request_toggle; the core side sees the change through a
// synchronizer, pulses register_request, waits for register_done and flips done_toggle with the response held.
// Each side holds its own toggle at 0 while it sees either reset and meanwhile follows the other side's
// synchronized toggle, so after any reset both sides meet in the idle state with no edge left in flight.
module apb_bridge (
    // pclk side
    input  logic        pclk,
    input  logic        pclk_reset_n,
    input  logic        core_reset_seen_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // core_clk side
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        pclk_reset_seen_n,
    input  logic        core_busy,
    output logic        register_request,
    output logic        register_write,
    output logic [11:0] register_address,
    output logic [31:0] register_write_data,
    input  logic        register_done,
    input  logic [31:0] register_read_data,
    input  logic        register_error
);

    // crossing signals
    logic        request_toggle;
    logic        request_write;
    logic [9:0]  request_word;
    logic [31:0] request_write_data;
    logic        done_toggle;
    logic [31:0] response_data;
    logic        response_error;

    // pclk side

    logic done_synced;
    logic done_seen;
    logic busy_synced;

    sync_2ff #(
        .WIDTH (1)
    ) u_done_sync (
        .clk (pclk),
        .d   (done_toggle),
        .q   (done_synced)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_busy_sync (
        .clk (pclk),
        .d   (core_busy),
        .q   (busy_synced)
    );

    // The copy follows the synchronized toggle in every cycle, so a change that arrives while no access is
    // in flight (the core side dropping its toggle in a reset) is absorbed and never taken as a completion.
    always_ff @(posedge pclk) begin
        done_seen <= done_synced;
    end

    // The synchronized core_busy may still show the value from before a core reset for two cycles after
    // core_reset_seen_n rises, so we refuse accesses for one more cycle.
    logic core_release_wait;

    always_ff @(posedge pclk) begin
        core_release_wait <= !core_reset_seen_n;
    end

    logic        access_active;
    logic        answer_ready;
    logic        answer_error;
    logic [31:0] answer_data;
    logic        access_start;
    logic        core_unavailable;
    logic        launch;
    logic        completion;

    assign access_start = apb_psel && !access_active && !answer_ready;
    assign core_unavailable = !core_reset_seen_n || core_release_wait || busy_synced;
    assign launch = access_start && !core_unavailable;
    assign completion = access_active && (done_synced != done_seen);

    always_ff @(posedge pclk) begin
        if (!pclk_reset_n) begin
            access_active <= 1'b0;
            request_toggle <= 1'b0;
            answer_ready <= 1'b0;
            answer_error <= 1'b0;
            answer_data <= '0;
        end else begin
            answer_ready <= 1'b0;
            answer_error <= 1'b0;

            if (!core_reset_seen_n) begin
                request_toggle <= 1'b0;
            end

            if (access_active && !core_reset_seen_n) begin
                access_active <= 1'b0;
                answer_ready <= 1'b1;
                answer_error <= 1'b1;
            end else if (completion) begin
                access_active <= 1'b0;
                answer_ready <= 1'b1;
                answer_error <= response_error;
                answer_data <= response_data;
            end else if (access_start && core_unavailable) begin
                answer_ready <= 1'b1;
                answer_error <= 1'b1;
            end else if (launch) begin
                access_active <= 1'b1;
                request_toggle <= !request_toggle;
            end
        end
    end

    // request fields, held until the next access starts
    always_ff @(posedge pclk) begin
        if (launch) begin
            request_write <= apb_pwrite;
            request_word <= apb_paddr[11:2];
            request_write_data <= apb_pwdata;
        end
    end

    // Gating with the synchronized reset takes the outputs low as soon as presetn falls, a cycle before the
    // registers clear.
    assign apb_pready = answer_ready && pclk_reset_n;
    assign apb_pslverr = answer_error && pclk_reset_n;
    assign apb_prdata = answer_data & {32{pclk_reset_n}};

    // core_clk side

    logic request_synced;
    logic request_seen;
    logic core_hold;
    logic core_waiting;
    logic answer_wanted;
    logic new_request;

    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (core_clk),
        .d   (request_toggle),
        .q   (request_synced)
    );

    // Context initialization counts as reset here, which keeps the core side following request_toggle
    // until the pclk side has long finished dropping it after a core reset.
    assign core_hold = !core_reset_n || !pclk_reset_seen_n || core_busy;
    assign new_request = !core_hold && !core_waiting && (request_synced != request_seen);

    always_ff @(posedge core_clk) begin
        if (core_hold || new_request) begin
            request_seen <= request_synced;
        end
    end

    // An access that is under way when presetn falls still runs to register_done, but nobody is answered.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            register_request <= 1'b0;
            core_waiting <= 1'b0;
            answer_wanted <= 1'b0;
        end else begin
            register_request <= new_request;

            if (new_request) begin
                core_waiting <= 1'b1;
            end else if (register_done) begin
                core_waiting <= 1'b0;
            end

            if (!pclk_reset_seen_n) begin
                answer_wanted <= 1'b0;
            end else if (new_request) begin
                answer_wanted <= 1'b1;
            end else if (register_done) begin
                answer_wanted <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (new_request) begin
            register_write <= request_write;
            register_address <= {request_word, 2'b00};
            register_write_data <= request_write_data;
        end
    end

    // response, held until the next access
    always_ff @(posedge core_clk) begin
        if (register_done && answer_wanted) begin
            response_data <= register_read_data;
            response_error <= register_error;
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_hold) begin
            done_toggle <= 1'b0;
        end else if (register_done && answer_wanted) begin
            done_toggle <= !done_toggle;
        end
    end

endmodule
