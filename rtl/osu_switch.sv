// OSU demapper and switch for one OTUC4 line port

// The second bench configuration builds the block at another egress FIFO depth.
`ifndef OSU_EGRESS_FIFO_DEPTH
`define OSU_EGRESS_FIFO_DEPTH 2
`endif

module osu_switch #(
    parameter int EGRESS_FIFO_DEPTH = `OSU_EGRESS_FIFO_DEPTH
) (
    input  logic         core_clk,
    input  logic         tod_clk,
    input  logic         pclk,
    input  logic         core_rst_n,
    input  logic         tod_rst_n,
    input  logic         presetn,

    // framer ingress
    input  logic         in_valid,
    input  logic         in_sof,
    input  logic [511:0] in_data,

    // egress port 0
    output logic         out0_valid,
    input  logic         out0_ready,
    output logic [255:0] out0_data,
    output logic         out0_first,
    output logic         out0_last,
    output logic [10:0]  out0_service,
    output logic [38:0]  out0_rate,

    // egress port 1
    output logic         out1_valid,
    input  logic         out1_ready,
    output logic [255:0] out1_data,
    output logic         out1_first,
    output logic         out1_last,
    output logic [10:0]  out1_service,
    output logic [38:0]  out1_rate,

    // egress port 2
    output logic         out2_valid,
    input  logic         out2_ready,
    output logic [255:0] out2_data,
    output logic         out2_first,
    output logic         out2_last,
    output logic [10:0]  out2_service,
    output logic [38:0]  out2_rate,

    // egress port 3
    output logic         out3_valid,
    input  logic         out3_ready,
    output logic [255:0] out3_data,
    output logic         out3_first,
    output logic         out3_last,
    output logic [10:0]  out3_service,
    output logic [38:0]  out3_rate,

    // APB3 slave
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // time of day
    input  logic [23:0]  tod_gray,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Scan chains are stitched by the flow, which rewires these ports.
    assign scan_out = '0;

    // resets
    logic core_reset_n;
    logic pclk_reset_n;
    logic core_reset_seen_in_pclk_n;
    logic pclk_reset_seen_in_core_n;
    logic tod_reset_seen_in_core_n;

    reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .raw_reset_n (core_rst_n),
        .test_mode   (test_mode),
        .reset_n     (core_reset_n),
        .caught_n    ()
    );

    // The pclk side's reset reaches only flops that it clears, so it asserts with presetn. The bridge then
    // drops its request toggle early enough for the core side's hold (Resets on either side).
    reset_sync u_pclk_reset_sync (
        .clk         (pclk),
        .raw_reset_n (presetn),
        .test_mode   (test_mode),
        .reset_n     (),
        .caught_n    (pclk_reset_n)
    );

    // The ToD capture register has no reset, so tod_rst_n is only seen in core_clk.
    // Each side of the APB handshake sees the other side's reset through a
    // synchronizer of its own, so a short pulse on either side is never missed.
    reset_sync u_core_reset_to_pclk (
        .clk         (pclk),
        .raw_reset_n (core_rst_n),
        .test_mode   (test_mode),
        .reset_n     (core_reset_seen_in_pclk_n),
        .caught_n    ()
    );

    reset_sync u_pclk_reset_to_core (
        .clk         (core_clk),
        .raw_reset_n (presetn),
        .test_mode   (test_mode),
        .reset_n     (pclk_reset_seen_in_core_n),
        .caught_n    ()
    );

    reset_sync u_tod_reset_to_core (
        .clk         (core_clk),
        .raw_reset_n (tod_rst_n),
        .test_mode   (test_mode),
        .reset_n     (tod_reset_seen_in_core_n),
        .caught_n    ()
    );

    // slot phase
    logic [1:0] slot_phase;

    slot_timer u_slot_timer (
        .clk        (core_clk),
        .reset_n    (core_reset_n),
        .slot_phase (slot_phase)
    );

    // register interface between the APB bridge and the register file
    logic        register_request;
    logic        register_write;
    logic [11:0] register_address;
    logic [31:0] register_write_data;
    logic        register_done;
    logic [31:0] register_read_data;
    logic        register_error;

    // register file outputs
    logic [3:0]  presync_threshold;
    logic [3:0]  loss_threshold;
    logic [8:0]  port_cap [4];
    logic        context_request;
    logic        context_write;
    logic [1:0]  context_table;
    logic [10:0] context_index;
    logic [38:0] context_write_data;
    logic        context_done;
    logic [38:0] context_read_data;

    // status and events
    logic        init_busy;
    logic [1:0]  locator_state;
    logic        frame_event;
    logic        drop_header_event;
    logic        drop_idle_event;
    logic        drop_no_slot_event;
    logic        drop_disabled_event;
    logic        drop_cap_event;
    logic        accept_event;
    logic [8:0]  free_slots;
    logic [8:0]  port_slots [4];
    logic [3:0]  port_block_event;

    // time of day in core_clk
    logic [23:0] time_of_day;
    logic        time_of_day_valid;

    // slot allocation
    logic [7:0]  alloc_slot;
    logic        alloc_ok;
    logic        alloc_take;

    // buffer write side
    logic         write_valid;
    logic [7:0]   write_slot;
    logic [511:0] write_data;

    // enqueue requests
    logic        enqueue_valid;
    logic [10:0] enqueue_service;
    logic [7:0]  enqueue_slot;

    // dequeue starts and slot release
    logic [3:0]  dequeue_ready;
    logic        dequeue_valid;
    logic [1:0]  dequeue_port;
    logic [7:0]  dequeue_slot;
    logic [10:0] dequeue_service;
    logic [38:0] dequeue_rate;
    logic        release_valid;
    logic [7:0]  release_slot;
    logic [1:0]  release_port;

    // buffer read side
    logic         read_valid;
    logic [7:0]   read_slot;
    logic [511:0] read_data;

    apb_bridge u_apb_bridge (
        .pclk                     (pclk),
        .pclk_reset_n             (pclk_reset_n),
        .core_reset_seen_n        (core_reset_seen_in_pclk_n),
        .apb_psel                 (apb_psel),
        .apb_penable              (apb_penable),
        .apb_pwrite               (apb_pwrite),
        .apb_paddr                (apb_paddr),
        .apb_pwdata               (apb_pwdata),
        .apb_prdata               (apb_prdata),
        .apb_pready               (apb_pready),
        .apb_pslverr              (apb_pslverr),
        .core_clk                 (core_clk),
        .core_reset_n             (core_reset_n),
        .pclk_reset_seen_n        (pclk_reset_seen_in_core_n),
        .core_busy                (init_busy),
        .register_request         (register_request),
        .register_write           (register_write),
        .register_address         (register_address),
        .register_write_data      (register_write_data),
        .register_done            (register_done),
        .register_read_data       (register_read_data),
        .register_error           (register_error)
    );

    register_file u_register_file (
        .clk                   (core_clk),
        .reset_n               (core_reset_n),
        .register_request      (register_request),
        .register_write        (register_write),
        .register_address      (register_address),
        .register_write_data   (register_write_data),
        .register_done         (register_done),
        .register_read_data    (register_read_data),
        .register_error        (register_error),
        .presync_threshold     (presync_threshold),
        .loss_threshold        (loss_threshold),
        .port_cap              (port_cap),
        .context_request       (context_request),
        .context_write         (context_write),
        .context_table         (context_table),
        .context_index         (context_index),
        .context_write_data    (context_write_data),
        .context_done          (context_done),
        .context_read_data     (context_read_data),
        .init_busy             (init_busy),
        .locator_state         (locator_state),
        .time_of_day           (time_of_day),
        .time_of_day_valid     (time_of_day_valid),
        .free_slots            (free_slots),
        .port_slots            (port_slots),
        .frame_event           (frame_event),
        .drop_header_event     (drop_header_event),
        .drop_idle_event       (drop_idle_event),
        .drop_no_slot_event    (drop_no_slot_event),
        .drop_disabled_event   (drop_disabled_event),
        .drop_cap_event        (drop_cap_event),
        .accept_event          (accept_event),
        .port_block_event      (port_block_event)
    );

    tod_sync u_tod_sync (
        .tod_clk            (tod_clk),
        .tod_gray           (tod_gray),
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .tod_reset_seen_n   (tod_reset_seen_in_core_n),
        .time_of_day        (time_of_day),
        .time_of_day_valid  (time_of_day_valid)
    );

    ingress_pipeline u_ingress_pipeline (
        .clk                 (core_clk),
        .reset_n             (core_reset_n),
        .accept              (~init_busy),
        .slot_phase          (slot_phase),
        .in_valid            (in_valid),
        .in_sof              (in_sof),
        .in_data             (in_data),
        .presync_threshold   (presync_threshold),
        .loss_threshold      (loss_threshold),
        .alloc_slot          (alloc_slot),
        .alloc_ok            (alloc_ok),
        .alloc_take          (alloc_take),
        .write_valid         (write_valid),
        .write_slot          (write_slot),
        .write_data          (write_data),
        .enqueue_valid       (enqueue_valid),
        .enqueue_service     (enqueue_service),
        .enqueue_slot        (enqueue_slot),
        .locator_state       (locator_state),
        .frame_event         (frame_event),
        .drop_header_event   (drop_header_event),
        .drop_idle_event     (drop_idle_event),
        .drop_no_slot_event  (drop_no_slot_event)
    );

    queue_manager u_queue_manager (
        .clk                  (core_clk),
        .reset_n              (core_reset_n),
        .slot_phase           (slot_phase),
        .init_busy            (init_busy),
        .alloc_slot           (alloc_slot),
        .alloc_ok             (alloc_ok),
        .alloc_take           (alloc_take),
        .enqueue_valid        (enqueue_valid),
        .enqueue_service      (enqueue_service),
        .enqueue_slot         (enqueue_slot),
        .time_of_day          (time_of_day),
        .port_cap             (port_cap),
        .dequeue_ready        (dequeue_ready),
        .dequeue_valid        (dequeue_valid),
        .dequeue_port         (dequeue_port),
        .dequeue_slot         (dequeue_slot),
        .dequeue_service      (dequeue_service),
        .dequeue_rate         (dequeue_rate),
        .release_valid        (release_valid),
        .release_slot         (release_slot),
        .release_port         (release_port),
        .context_request      (context_request),
        .context_write        (context_write),
        .context_table        (context_table),
        .context_index        (context_index),
        .context_write_data   (context_write_data),
        .context_done         (context_done),
        .context_read_data    (context_read_data),
        .free_slots           (free_slots),
        .port_slots           (port_slots),
        .drop_disabled_event  (drop_disabled_event),
        .drop_cap_event       (drop_cap_event),
        .accept_event         (accept_event)
    );

    block_buffer u_block_buffer (
        .clk          (core_clk),
        .slot_phase   (slot_phase),
        .write_valid  (write_valid),
        .write_slot   (write_slot),
        .write_data   (write_data),
        .read_valid   (read_valid),
        .read_slot    (read_slot),
        .read_data    (read_data)
    );

    egress_switch #(
        .FIFO_DEPTH (EGRESS_FIFO_DEPTH)
    ) u_egress_switch (
        .clk               (core_clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .slot_phase        (slot_phase),
        .dequeue_ready     (dequeue_ready),
        .dequeue_valid     (dequeue_valid),
        .dequeue_port      (dequeue_port),
        .dequeue_slot      (dequeue_slot),
        .dequeue_service   (dequeue_service),
        .dequeue_rate      (dequeue_rate),
        .read_valid        (read_valid),
        .read_slot         (read_slot),
        .read_data         (read_data),
        .release_valid     (release_valid),
        .release_slot      (release_slot),
        .release_port      (release_port),
        .port_block_event  (port_block_event),
        .out0_valid        (out0_valid),
        .out0_ready        (out0_ready),
        .out0_data         (out0_data),
        .out0_first        (out0_first),
        .out0_last         (out0_last),
        .out0_service      (out0_service),
        .out0_rate         (out0_rate),
        .out1_valid        (out1_valid),
        .out1_ready        (out1_ready),
        .out1_data         (out1_data),
        .out1_first        (out1_first),
        .out1_last         (out1_last),
        .out1_service      (out1_service),
        .out1_rate         (out1_rate),
        .out2_valid        (out2_valid),
        .out2_ready        (out2_ready),
        .out2_data         (out2_data),
        .out2_first        (out2_first),
        .out2_last         (out2_last),
        .out2_service      (out2_service),
        .out2_rate         (out2_rate),
        .out3_valid        (out3_valid),
        .out3_ready        (out3_ready),
        .out3_data         (out3_data),
        .out3_first        (out3_first),
        .out3_last         (out3_last),
        .out3_service      (out3_service),
        .out3_rate         (out3_rate)
    );

endmodule
