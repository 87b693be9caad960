// Block buffer: three banks of two 256x256 macros, bank k holding beat k of every slot
module block_buffer (
    input  logic         clk,
    input  logic [1:0]   slot_phase,
    input  logic         write_valid,
    input  logic [7:0]   write_slot,
    input  logic [511:0] write_data,
    input  logic         read_valid,
    input  logic [7:0]   read_slot,
    output logic [511:0] read_data
);

    // Phase p writes bank p and reads bank p + 1.
    logic [1:0]   read_bank;
    logic [511:0] bank_data [3];

    for (genvar bank = 0; bank < 3; bank++) begin : g_bank
        localparam logic [1:0] WRITE_PHASE = 2'(bank);
        localparam logic [1:0] READ_PHASE = 2'((bank + 2) % 3);

        logic       writing;
        logic       enable;
        logic [7:0] address;

        assign writing = slot_phase == WRITE_PHASE;
        assign enable = (writing && write_valid) || ((slot_phase == READ_PHASE) && read_valid);
        assign address = writing ? write_slot : read_slot;

        sram_256x256 u_upper (
            .clk         (clk),
            .enable      (enable),
            .write       (writing),
            .address     (address),
            .write_data  (write_data[511:256]),
            .read_data   (bank_data[bank][511:256])
        );

        sram_256x256 u_lower (
            .clk         (clk),
            .enable      (enable),
            .write       (writing),
            .address     (address),
            .write_data  (write_data[255:0]),
            .read_data   (bank_data[bank][255:0])
        );
    end

    always_ff @(posedge clk) begin
        read_bank <= (slot_phase == 2'd2) ? 2'd0 : slot_phase + 2'd1;
    end

    always_comb begin
        case (read_bank)
            2'd0: read_data = bank_data[0];
            2'd1: read_data = bank_data[1];
            default: read_data = bank_data[2];
        endcase
    end

endmodule
