// Reset synchronizer: asserts asynchronously, releases on the second clock edge
module reset_sync (
    input  logic clk,
    input  logic raw_reset_n,
    input  logic test_mode,
    output logic reset_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge raw_reset_n) begin
        if (!raw_reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan drives the reset straight from the pin.
    assign reset_n = test_mode ? raw_reset_n : stage2;

endmodule
