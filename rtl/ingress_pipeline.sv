// Ingress datapath from the framer pins to the block buffer write port
module ingress_pipeline (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         accept,
    input  logic [1:0]   slot_phase,
    input  logic         in_valid,
    input  logic         in_sof,
    input  logic [511:0] in_data,
    input  logic [3:0]   presync_threshold,
    input  logic [3:0]   loss_threshold,
    input  logic [7:0]   alloc_slot,
    input  logic         alloc_ok,
    output logic         alloc_take,
    output logic         write_valid,
    output logic [7:0]   write_slot,
    output logic [511:0] write_data,
    output logic         enqueue_valid,
    output logic [10:0]  enqueue_service,
    output logic [7:0]   enqueue_slot,
    output logic [1:0]   locator_state,
    output logic         frame_event,
    output logic         drop_header_event,
    output logic         drop_idle_event,
    output logic         drop_no_slot_event
);

    // capture
    logic         beat_valid;
    logic [511:0] beat_data;
    logic [503:0] previous_data;

    ingress_capture u_ingress_capture (
        .clk            (clk),
        .reset_n        (reset_n),
        .accept         (accept),
        .in_valid       (in_valid),
        .in_sof         (in_sof),
        .in_data        (in_data),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .previous_data  (previous_data),
        .frame_event    (frame_event)
    );

    // locator
    logic [5:0]  rotate;
    logic [1:0]  beat_index;
    logic        in_sync;
    logic        header_check;
    logic        header_good;
    logic [10:0] header_service;

    block_locator u_block_locator (
        .clk                (clk),
        .reset_n            (reset_n),
        .accept             (accept),
        .beat_valid         (beat_valid),
        .presync_threshold  (presync_threshold),
        .loss_threshold     (loss_threshold),
        .header_check       (header_check),
        .header_good        (header_good),
        .rotate             (rotate),
        .beat_index         (beat_index),
        .in_sync            (in_sync),
        .locator_state      (locator_state)
    );

    // rotator
    logic         stage_valid;
    logic [1:0]   stage_index;
    logic [2:0]   stage_fine;
    logic [567:0] stage_data;
    logic         aligned_valid;
    logic [1:0]   aligned_index;
    logic [511:0] aligned_data;

    byte_rotator u_byte_rotator (
        .clk            (clk),
        .reset_n        (reset_n),
        .beat_valid     (beat_valid),
        .beat_index     (beat_index),
        .rotate         (rotate),
        .previous_data  (previous_data),
        .beat_data      (beat_data),
        .stage_valid    (stage_valid),
        .stage_index    (stage_index),
        .stage_fine     (stage_fine),
        .stage_data     (stage_data),
        .aligned_valid  (aligned_valid),
        .aligned_index  (aligned_index),
        .aligned_data   (aligned_data)
    );

    // header check and block decision
    header_unit u_header_unit (
        .clk                 (clk),
        .reset_n             (reset_n),
        .stage_valid         (stage_valid),
        .stage_index         (stage_index),
        .stage_fine          (stage_fine),
        .stage_data          (stage_data),
        .in_sync             (in_sync),
        .alloc_ok            (alloc_ok),
        .header_check        (header_check),
        .header_good         (header_good),
        .header_service      (header_service),
        .alloc_take          (alloc_take),
        .drop_header_event   (drop_header_event),
        .drop_idle_event     (drop_idle_event),
        .drop_no_slot_event  (drop_no_slot_event)
    );

    // bank alignment and buffer write
    bank_aligner u_bank_aligner (
        .clk              (clk),
        .reset_n          (reset_n),
        .slot_phase       (slot_phase),
        .aligned_valid    (aligned_valid),
        .aligned_index    (aligned_index),
        .aligned_data     (aligned_data),
        .block_start      (alloc_take),
        .block_slot       (alloc_slot),
        .block_service    (header_service),
        .write_valid      (write_valid),
        .write_slot       (write_slot),
        .write_data       (write_data),
        .enqueue_valid    (enqueue_valid),
        .enqueue_service  (enqueue_service),
        .enqueue_slot     (enqueue_slot)
    );

endmodule
