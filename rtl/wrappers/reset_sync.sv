// Reset synchronizer
module reset_sync (
    input  logic clk,
    input  logic raw_reset_n,
    input  logic test_mode,
    output logic reset_n,
    output logic caught_n
);

    logic stage1;
    logic stage2;
    logic stage3;

    always_ff @(posedge clk or negedge raw_reset_n) begin
        if (!raw_reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // A reset that falls between clock edges can reach two flops' D pins with values that differ at the next
    // edge. Where it reaches a flop that it does not clear, that flop keeps the split, so reset_n is taken
    // through one more flop and changes only at an edge. caught_n falls with the pin and suits logic whose
    // reset reaches only flops that it clears.
    always_ff @(posedge clk) begin
        stage3 <= stage2;
    end

    // Scan drives the reset straight from the pin.
    assign reset_n = test_mode ? raw_reset_n : stage3;
    assign caught_n = test_mode ? raw_reset_n : stage2;

endmodule
