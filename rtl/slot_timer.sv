// Slot phase counter, 0 in the first cycle out of reset
module slot_timer (
    input  logic       clk,
    input  logic       reset_n,
    output logic [1:0] slot_phase
);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            slot_phase <= 2'd0;
        end else if (slot_phase == 2'd2) begin
            slot_phase <= 2'd0;
        end else begin
            slot_phase <= slot_phase + 2'd1;
        end
    end

endmodule
