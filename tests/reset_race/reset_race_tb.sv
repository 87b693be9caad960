// presetn swept across the core_clk cycle in which the APB bridge takes a request
`timescale 1ps / 10fs

module reset_race_tb;

    localparam realtime CORE_PERIOD = 1111.0;
    localparam realtime PCLK_PERIOD = 10000.0;
    localparam realtime CORE_PHASE = 2700.0;
    localparam realtime APB_DELAY = 1000.0;
    localparam realtime REGISTER_DELAY = 50.0;
    localparam realtime RELEASE_DELAY = 2500.0;
    localparam realtime PAUSE = 20000.0;
    localparam int ANSWER_LIMIT = 50;
    localparam logic [11:0] CHECK_ADDRESS = 12'h0a4;

    // clocks
    // Each trial starts both clocks from rest at the same phase, so every trial repeats the timing that the
    // reference trial measured.
    logic clocks_run = 1'b0;
    logic pclk = 1'b0;
    logic core_clk = 1'b0;
    realtime trial_start = 0.0;
    realtime core_edge = 0.0;

    always begin
        @(posedge clocks_run);
        while (clocks_run) begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2);
        end
    end

    always begin
        @(posedge clocks_run);
        #(CORE_PHASE);
        while (clocks_run) begin
            core_clk = 1'b1;
            core_edge = $realtime;
            #(CORE_PERIOD / 2);
            core_clk = 1'b0;
            #(CORE_PERIOD / 2);
        end
    end

    // harness
    logic        presetn = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        register_request;
    logic        register_write;
    logic [11:0] register_address;
    logic [31:0] register_write_data;
    logic        register_done = 1'b0;
    logic [31:0] register_read_data = '0;

    reset_race_top dut (
        .pclk                (pclk),
        .core_clk            (core_clk),
        .presetn             (presetn),
        .core_rst_n          (core_rst_n),
        .apb_psel            (apb_psel),
        .apb_penable         (apb_penable),
        .apb_pwrite          (apb_pwrite),
        .apb_paddr           (apb_paddr),
        .apb_pwdata          (apb_pwdata),
        .apb_prdata          (apb_prdata),
        .apb_pready          (apb_pready),
        .apb_pslverr         (apb_pslverr),
        .core_busy           (1'b0),
        .register_request    (register_request),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_done       (register_done),
        .register_read_data  (register_read_data),
        .register_error      (1'b0)
    );

    // register file, one cycle to answer
    always @(posedge core_clk) begin
        register_done <= #(REGISTER_DELAY) register_request;
        if (register_request) begin
            register_read_data <= #(REGISTER_DELAY) {20'h5a5a5, register_address};
        end
    end

    // probes
    wire core_waiting = !dut.u_apb_bridge_core_waiting_reg.QN;
    wire register_request_d = dut.u_apb_bridge_register_request_reg.D;
    wire core_waiting_d = dut.u_apb_bridge_core_waiting_reg.D;
    realtime register_request_d_fall = 0.0;
    realtime core_waiting_d_fall = 0.0;

    always @(negedge register_request_d) register_request_d_fall = $realtime;
    always @(negedge core_waiting_d) core_waiting_d_fall = $realtime;

    // APB master
    logic        answered;
    logic        answer_error;
    logic [31:0] answer_data;
    int          answer_cycles;

    task automatic apb_setup(input logic [11:0] address);
        @(posedge pclk);
        #(APB_DELAY);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = address;
        @(posedge pclk);
        #(APB_DELAY);
        apb_penable = 1'b1;
    endtask

    task automatic apb_idle();
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_wait();
        answered = 1'b0;
        answer_cycles = 0;
        while (!answered && answer_cycles < ANSWER_LIMIT) begin
            @(posedge pclk);
            answer_cycles += 1;
            if (apb_pready) begin
                answered = 1'b1;
                answer_error = apb_pslverr;
                answer_data = apb_prdata;
            end
        end
        #(APB_DELAY);
        apb_idle();
    endtask

    task automatic apb_read(input logic [11:0] address);
        apb_setup(address);
        apb_wait();
    endtask

    function automatic logic answer_good(input logic [11:0] address);
        return answered && !answer_error && answer_data == {20'h5a5a5, address};
    endfunction

    // trial start and end
    task automatic clocks_start();
        trial_start = $realtime;
        clocks_run = 1'b1;
    endtask

    task automatic clocks_stop();
        clocks_run = 1'b0;
        #(PAUSE);
    endtask

    task automatic reset_pulse(input logic core_too);
        presetn = 1'b0;
        if (core_too) begin
            core_rst_n = 1'b0;
        end
        repeat (3) @(posedge pclk);
        #(RELEASE_DELAY);
        presetn = 1'b1;
        core_rst_n = 1'b1;
        repeat (5) @(posedge pclk);
    endtask

    // sweep
    realtime request_end;
    realtime offsets [$];
    int      trials = 0;
    int      failures = 0;
    int      splits = 0;
    logic    delays_shown = 1'b0;
    realtime fall_time;
    realtime request_delay;
    realtime waiting_delay;
    logic    request_seen;
    logic    waiting_seen;
    logic    delays_seen;

    task automatic sweep_trial(input realtime offset);
        logic  good;
        string outcome;

        clocks_start();
        fall_time = trial_start + request_end - CORE_PERIOD + offset;

        // access that the reset interrupts
        apb_setup(CHECK_ADDRESS + 12'h4);
        if (fall_time < $realtime) begin
            $display("FAIL offset %0.1f ps falls before the access is under way", offset);
            $finish;
        end
        #(fall_time - $realtime);
        presetn = 1'b0;
        fork
            begin
                #(trial_start + request_end + CORE_PERIOD / 2 - $realtime);
                request_seen = register_request;
                waiting_seen = core_waiting;
                delays_seen = register_request_d_fall > fall_time && core_waiting_d_fall > fall_time;
                request_delay = register_request_d_fall - fall_time;
                waiting_delay = core_waiting_d_fall - fall_time;
            end
        join_none
        @(posedge pclk);
        #(APB_DELAY);
        apb_idle();
        repeat (2) @(posedge pclk);
        #(RELEASE_DELAY);
        presetn = 1'b1;
        repeat (5) @(posedge pclk);

        // access after the reset
        apb_read(CHECK_ADDRESS);
        good = answer_good(CHECK_ADDRESS);
        trials += 1;
        if (request_seen != waiting_seen) begin
            splits += 1;
            $display("FAIL offset %0.1f ps: register_request %0d and core_waiting %0d after the edge", offset,
                     request_seen, waiting_seen);
        end
        if (!delays_shown && delays_seen) begin
            $display("DELAYS D pins fall %0.1f ps (register_request) and %0.1f ps (core_waiting) after presetn",
                     request_delay, waiting_delay);
            delays_shown = 1'b1;
        end
        if (good) begin
            outcome = $sformatf("answered after %0d pclk cycles", answer_cycles);
        end else if (answered) begin
            outcome = "answered wrongly";
        end else begin
            outcome = $sformatf("not answered within %0d pclk cycles", ANSWER_LIMIT);
        end
        $display("TRIAL offset %0.1f ps: register_request %0d core_waiting %0d, next access %s",
                 offset, request_seen, waiting_seen, outcome);
        if (!good || request_seen != waiting_seen) begin
            failures += 1;
        end
        if (!good) begin
            $display("FAIL offset %0.1f ps: next access %s (register_request %0d, core_waiting %0d after the edge)",
                     offset, outcome, request_seen, waiting_seen);

            // A hung core side waits until core_rst_n, so both resets bring the bridge back for the next trial.
            apb_idle();
            reset_pulse(1'b1);
            repeat (10) @(posedge pclk);
            apb_read(CHECK_ADDRESS);
            if (!answer_good(CHECK_ADDRESS)) begin
                $display("FAIL the bridge did not recover after core_rst_n");
                $finish;
            end
        end
        clocks_stop();
    endtask

    initial begin
        string   sdf;
        realtime step;
        int      part;
        int      parts;

        if (!$value$plusargs("sdf=%s", sdf)) begin
            $display("FAIL no +sdf= given");
            $finish;
        end
        $sdf_annotate(sdf, dut);
        if (!$value$plusargs("step=%f", step)) step = 1.0;
        if (!$value$plusargs("part=%d", part)) part = 0;
        if (!$value$plusargs("parts=%d", parts)) parts = 1;

        // power-up and one access, which leaves both toggles at 1 as every later trial starts
        clocks_start();
        repeat (3) @(posedge pclk);
        reset_pulse(1'b1);
        repeat (5) @(posedge pclk);
        apb_read(CHECK_ADDRESS);
        if (!answer_good(CHECK_ADDRESS)) begin
            $display("FAIL first access after power-up not answered");
            $finish;
        end
        clocks_stop();

        // reference trial
        clocks_start();
        apb_setup(CHECK_ADDRESS + 12'h4);
        fork
            @(posedge register_request);
            #(100 * CORE_PERIOD);
        join_any
        disable fork;
        if (!register_request) begin
            $display("FAIL register_request did not rise in the reference trial");
            $finish;
        end
        request_end = core_edge - trial_start;
        #(CORE_PERIOD / 2);
        if (!core_waiting) begin
            $display("FAIL core_waiting did not rise with register_request in the reference trial");
            $finish;
        end
        apb_wait();
        if (!answer_good(CHECK_ADDRESS + 12'h4)) begin
            $display("FAIL reference access not answered");
            $finish;
        end
        reset_pulse(1'b0);
        apb_read(CHECK_ADDRESS);
        if (!answer_good(CHECK_ADDRESS)) begin
            $display("FAIL access after the reference reset not answered");
            $finish;
        end
        clocks_stop();
        $display("REFERENCE new_request high from %0.1f ps to %0.1f ps after trial start",
                 request_end - CORE_PERIOD, request_end);

        // offsets into that cycle
        for (real offset = 0.0; offset < CORE_PERIOD; offset += step) begin
            offsets.push_back(offset);
        end

        for (int i = part; i < offsets.size(); i += parts) begin
            sweep_trial(offsets[i]);
        end
        $display("RESET_RACE DONE trials %0d failed %0d split %0d offsets %0d", trials, failures, splits,
                 offsets.size());
        $finish;
    end

endmodule
