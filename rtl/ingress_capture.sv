// Ingress input registers and the last valid beat
module ingress_capture (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         accept,
    input  logic         in_valid,
    input  logic         in_sof,
    input  logic [511:0] in_data,
    output logic         beat_valid,
    output logic [511:0] beat_data,
    output logic [503:0] previous_data,
    output logic         frame_event
);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            beat_valid  <= 1'b0;
            frame_event <= 1'b0;
        end else begin
            beat_valid  <= in_valid && accept;
            frame_event <= in_valid && in_sof && accept;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= in_data;
    end

    // The rotator never needs byte 0 of the previous beat.
    always_ff @(posedge clk) begin
        if (beat_valid) begin
            previous_data <= beat_data[503:0];
        end
    end

endmodule
