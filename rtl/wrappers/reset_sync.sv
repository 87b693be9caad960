// Reset synchronizer. Two flops with an asynchronous clear catch the reset pin however short its pulse, and a
// third flop without a clear gives the domain its reset: it asserts and releases only at a clock edge, at the
// first edge after the pin falls and the third after it rises. No reset therefore changes between the edges of
// the clock that it resets, so it never reaches two flops' D pins with values that differ at one edge.
// caught_n is the second stage itself: it falls with the pin and feeds only output gates, never a D pin.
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

    always_ff @(posedge clk) begin
        stage3 <= stage2;
    end

    // Scan drives the reset straight from the pin.
    assign reset_n = test_mode ? raw_reset_n : stage3;
    assign caught_n = test_mode ? raw_reset_n : stage2;

endmodule
