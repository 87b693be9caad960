// Byte rotator. The aligned beat is the 64 bytes that end in the current beat and start at byte
// rotate + 1 of the previous one, taken from a 127-byte window. The first stage rotates by whole
// eight-byte groups and keeps 71 bytes, and the second rotates by the remaining zero to seven
// bytes. The header unit reads the first stage too.
module byte_rotator (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         beat_valid,
    input  logic [1:0]   beat_index,
    input  logic [5:0]   rotate,
    input  logic [503:0] previous_data,
    input  logic [511:0] beat_data,
    output logic         stage_valid,
    output logic [1:0]   stage_index,
    output logic [2:0]   stage_fine,
    output logic [567:0] stage_data,
    output logic         aligned_valid,
    output logic [1:0]   aligned_index,
    output logic [511:0] aligned_data
);

    logic [1015:0] window;

    assign window = {previous_data, beat_data};

    // coarse stage
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= beat_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_index <= beat_index;
        stage_fine  <= rotate[2:0];
        stage_data  <= window[1015 - 64 * rotate[5:3] -: 568];
    end

    // fine stage
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            aligned_valid <= 1'b0;
        end else begin
            aligned_valid <= stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        aligned_index <= stage_index;
        aligned_data  <= stage_data[567 - 8 * stage_fine -: 512];
    end

endmodule
