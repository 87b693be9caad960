// Time-of-day crossing from tod_clk into core_clk.
// The Gray count is captured in tod_clk, each bit passes its own two-stage synchronizer, and the
// count is converted to binary into the time_of_day register. While the tod_clk domain is seen in reset,
// and for three core_clk cycles after, the register holds its last value and time_of_day_valid is low.
module tod_sync (
    input  logic        tod_clk,
    input  logic [23:0] tod_gray,
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        tod_reset_seen_n,
    output logic [23:0] time_of_day,
    output logic        time_of_day_valid
);

    // The capture register has no reset, so a tod_rst_n pulse by itself never makes the bus jump.
    logic [23:0] gray_captured;

    always_ff @(posedge tod_clk) begin
        gray_captured <= tod_gray;
    end

    logic [23:0] gray_synced;

    sync_2ff #(
        .WIDTH (24)
    ) u_gray_sync (
        .clk (core_clk),
        .d   (gray_captured),
        .q   (gray_synced)
    );

    // Gray to binary
    // Bit i of the binary count is the XOR of Gray bits 23 down to i, built as a log-depth suffix XOR.
    logic [23:0] suffix [6];

    assign suffix[0] = gray_synced;

    for (genvar level = 0; level < 5; level++) begin : g_level
        for (genvar i = 0; i < 24; i++) begin : g_bit
            if (i + (1 << level) < 24) begin : g_combine
                assign suffix[level + 1][i] = suffix[level][i] ^ suffix[level][i + (1 << level)];
            end else begin : g_pass
                assign suffix[level + 1][i] = suffix[level][i];
            end
        end
    end

    // hold after a tod_clk reset
    logic [1:0] settle_count;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n || !tod_reset_seen_n) begin
            settle_count <= 2'd3;
        end else if (settle_count != 2'd0) begin
            settle_count <= settle_count - 2'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            time_of_day <= '0;
            time_of_day_valid <= 1'b0;
        end else if (!tod_reset_seen_n || settle_count != 2'd0) begin
            time_of_day_valid <= 1'b0;
        end else begin
            time_of_day <= suffix[5];
            time_of_day_valid <= 1'b1;
        end
    end

endmodule
