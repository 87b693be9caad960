// Header unit. The header of each index-0 beat is taken from the rotator's first stage, checked
// (CRC-8 over three bytes and a used type code) and registered alongside the aligned beat. In that
// cycle the locator says whether the header counts as checked in SYNC, and we pass a data block
// on with a slot, or drop it and count the reason.
module header_unit (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         stage_valid,
    input  logic [1:0]   stage_index,
    input  logic [2:0]   stage_fine,
    input  logic [567:0] stage_data,
    input  logic         in_sync,
    input  logic         alloc_ok,
    output logic         header_check,
    output logic         header_good,
    output logic [10:0]  header_service,
    output logic         alloc_take,
    output logic         drop_header_event,
    output logic         drop_idle_event,
    output logic         drop_no_slot_event
);

    localparam logic [1:0] TYPE_DATA = 2'b01;
    localparam logic [1:0] TYPE_IDLE = 2'b10;

    // x^8 + x^2 + x + 1, zero start, most significant bit first
    function automatic logic [7:0] crc8(input logic [23:0] data);
        logic [7:0] crc;
        logic       feedback;
        crc = 8'h00;
        for (int i = 23; i >= 0; i--) begin
            feedback = crc[7] ^ data[i];
            crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    // header word at the candidate boundary
    logic [31:0] header;
    logic [1:0]  block_type;
    logic        crc_good;

    assign header = stage_data[567 - 8 * stage_fine -: 32];
    assign block_type = header[20:19];
    assign crc_good = crc8(header[31:8]) == header[7:0];

    logic header_data;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            header_check <= 1'b0;
        end else begin
            header_check <= stage_valid && (stage_index == 2'd0);
        end
    end

    always_ff @(posedge clk) begin
        header_good    <= crc_good && ((block_type == TYPE_DATA) || (block_type == TYPE_IDLE));
        header_data    <= block_type == TYPE_DATA;
        header_service <= header[31:21];
    end

    // block decision
    logic data_block;

    assign data_block = in_sync && header_good && header_data;
    assign alloc_take = data_block && alloc_ok;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            drop_header_event  <= 1'b0;
            drop_idle_event    <= 1'b0;
            drop_no_slot_event <= 1'b0;
        end else begin
            drop_header_event  <= in_sync && !header_good;
            drop_idle_event    <= in_sync && header_good && !header_data;
            drop_no_slot_event <= data_block && !alloc_ok;
        end
    end

endmodule
