// Egress: the fetch arbiter and four egress ports
module egress_switch #(
    parameter int FIFO_DEPTH = 4
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic [1:0]   slot_phase,

    // descriptors
    output logic [3:0]   dequeue_ready,
    input  logic         dequeue_valid,
    input  logic [1:0]   dequeue_port,
    input  logic [7:0]   dequeue_slot,
    input  logic [10:0]  dequeue_service,
    input  logic [38:0]  dequeue_rate,

    // buffer read
    output logic         read_valid,
    output logic [7:0]   read_slot,
    input  logic [511:0] read_data,

    // slot release
    output logic         release_valid,
    output logic [7:0]   release_slot,
    output logic [1:0]   release_port,
    output logic [3:0]   port_block_event,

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
    output logic [38:0]  out3_rate
);

    // Phase p reads bank p + 1, so the next cycle reads bank p + 2.
    logic [1:0] next_bank;

    always_comb begin
        case (slot_phase)
            2'd0: next_bank = 2'd2;
            2'd1: next_bank = 2'd0;
            default: next_bank = 2'd1;
        endcase
    end

    // fetch arbiter
    logic [3:0]      request;
    logic [3:0]      grant;
    logic [3:0][7:0] port_slot;
    logic [3:0]      port_last;

    egress_fetch u_egress_fetch (
        .clk            (clk),
        .reset_n        (reset_n),
        .request        (request),
        .port_slot      (port_slot),
        .port_last      (port_last),
        .grant          (grant),
        .read_valid     (read_valid),
        .read_slot      (read_slot),
        .release_valid  (release_valid),
        .release_slot   (release_slot),
        .release_port   (release_port)
    );

    // ports
    logic         out_valid [4];
    logic         out_ready [4];
    logic [255:0] out_data [4];
    logic         out_first [4];
    logic         out_last [4];
    logic [10:0]  out_service [4];
    logic [38:0]  out_rate [4];

    for (genvar p = 0; p < 4; p++) begin : g_port
        egress_port #(
            .FIFO_DEPTH (FIFO_DEPTH)
        ) u_egress_port (
            .clk              (clk),
            .reset_n          (reset_n),
            .scan_en          (scan_en),
            .next_bank        (next_bank),
            .dequeue_load     (dequeue_valid && (dequeue_port == 2'(p))),
            .dequeue_slot     (dequeue_slot),
            .dequeue_service  (dequeue_service),
            .dequeue_rate     (dequeue_rate),
            .dequeue_ready    (dequeue_ready[p]),
            .request          (request[p]),
            .grant            (grant[p]),
            .fetch_slot       (port_slot[p]),
            .fetch_last       (port_last[p]),
            .read_data        (read_data),
            .out_valid        (out_valid[p]),
            .out_ready        (out_ready[p]),
            .out_data         (out_data[p]),
            .out_first        (out_first[p]),
            .out_last         (out_last[p]),
            .out_service      (out_service[p]),
            .out_rate         (out_rate[p]),
            .block_event      (port_block_event[p])
        );
    end

    // port pins
    assign out_ready[0] = out0_ready;
    assign out_ready[1] = out1_ready;
    assign out_ready[2] = out2_ready;
    assign out_ready[3] = out3_ready;

    assign out0_valid = out_valid[0];
    assign out0_data = out_data[0];
    assign out0_first = out_first[0];
    assign out0_last = out_last[0];
    assign out0_service = out_service[0];
    assign out0_rate = out_rate[0];

    assign out1_valid = out_valid[1];
    assign out1_data = out_data[1];
    assign out1_first = out_first[1];
    assign out1_last = out_last[1];
    assign out1_service = out_service[1];
    assign out1_rate = out_rate[1];

    assign out2_valid = out_valid[2];
    assign out2_data = out_data[2];
    assign out2_first = out_first[2];
    assign out2_last = out_last[2];
    assign out2_service = out_service[2];
    assign out2_rate = out_rate[2];

    assign out3_valid = out_valid[3];
    assign out3_data = out_data[3];
    assign out3_first = out_first[3];
    assign out3_last = out_last[3];
    assign out3_service = out_service[3];
    assign out3_rate = out_rate[3];

endmodule
