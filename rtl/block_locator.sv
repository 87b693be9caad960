// Block locator. A 192-byte block is exactly three beats, so the boundary keeps its byte offset from
// beat to beat, and we track it as the rotate amount for the rotator and an index (0 to 2) for the
// aligned beat that each valid beat completes. The header of every index-0 beat is checked two
// cycles later, and the HUNT, PRESYNC and SYNC states move on that result. A bad header in HUNT
// or PRESYNC slips the boundary one byte later.
module block_locator (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       accept,
    input  logic       beat_valid,
    input  logic [3:0] presync_threshold,
    input  logic [3:0] loss_threshold,
    input  logic       header_check,
    input  logic       header_good,
    output logic [5:0] rotate,
    output logic [1:0] beat_index,
    output logic       in_sync,
    output logic [1:0] locator_state
);

    localparam logic [1:0] HUNT = 2'd0;
    localparam logic [1:0] PRESYNC = 2'd1;
    localparam logic [1:0] SYNC = 2'd2;

    // Index of a beat that completes no aligned beat of the next candidate (after a slip past byte 63)
    localparam logic [1:0] SPARE_BEAT = 2'd3;

    logic [1:0] state;
    logic [3:0] good_count;
    logic [3:0] bad_count;
    logic       spare_pending;

    // thresholds, 0 acts as 1
    logic [3:0] presync_needed;
    logic [3:0] loss_needed;

    assign presync_needed = (presync_threshold == 4'd0) ? 4'd1 : presync_threshold;
    assign loss_needed = (loss_threshold == 4'd0) ? 4'd1 : loss_threshold;

    // Headers are checked at least three cycles apart, so what the next good or bad header will
    // do is registered ahead from the state, keeping the block decision short.
    logic good_completes;
    logic bad_loses;

    always_ff @(posedge clk) begin
        good_completes <= ((state == HUNT) && (presync_needed == 4'd1))
                       || ((state == PRESYNC) && ({1'b0, good_count} + 5'd1 >= {1'b0, presync_needed}));
        bad_loses      <= {1'b0, bad_count} + 5'd1 >= {1'b0, loss_needed};
    end

    // header outcome
    logic presync_done;
    logic loss_reached;
    logic slip;

    assign presync_done = header_good && good_completes;
    assign loss_reached = bad_loses;
    assign in_sync = header_check && ((state == SYNC) || presync_done);
    assign slip = header_check && !header_good && (state != SYNC);

    always_ff @(posedge clk) begin
        if (!reset_n || !accept) begin
            state      <= HUNT;
            good_count <= 4'd0;
            bad_count  <= 4'd0;
        end else if (header_check) begin
            case (state)
                HUNT: begin
                    if (presync_done) begin
                        state     <= SYNC;
                        bad_count <= 4'd0;
                    end else if (header_good) begin
                        state      <= PRESYNC;
                        good_count <= 4'd1;
                    end
                end
                PRESYNC: begin
                    if (!header_good) begin
                        state <= HUNT;
                    end else if (presync_done) begin
                        state     <= SYNC;
                        bad_count <= 4'd0;
                    end else begin
                        good_count <= good_count + 4'd1;
                    end
                end
                default: begin
                    if (header_good) begin
                        bad_count <= 4'd0;
                    end else if (loss_reached) begin
                        state <= HUNT;
                    end else begin
                        bad_count <= bad_count + 4'd1;
                    end
                end
            endcase
        end
    end

    assign locator_state = state;

    // index for the next valid beat
    logic [1:0] index_after;

    always_comb begin
        index_after = beat_index;
        if (beat_valid) begin
            case (beat_index)
                2'd0: index_after = 2'd1;
                2'd1: index_after = 2'd2;
                2'd2: index_after = spare_pending ? SPARE_BEAT : 2'd0;
                default: index_after = 2'd0;
            endcase
        end
    end

    // Rotate amount is the boundary offset minus one, so offset 0 (rotate 63) takes the whole
    // current beat. Slipping from offset 63 to 0 moves the next header one beat later, which we
    // mark by inserting one spare index before the next index 0.
    logic wrap_slip;

    assign wrap_slip = slip && (rotate == 6'd63);

    always_ff @(posedge clk) begin
        if (!reset_n || !accept) begin
            rotate        <= 6'd63;
            beat_index    <= 2'd0;
            spare_pending <= 1'b0;
        end else begin
            if (slip) begin
                rotate <= rotate + 6'd1;
            end

            if (wrap_slip && (index_after == 2'd0)) begin
                beat_index <= SPARE_BEAT;
            end else begin
                beat_index <= index_after;
            end

            if (wrap_slip && (index_after != 2'd0)) begin
                spare_pending <= 1'b1;
            end else if (beat_valid && (beat_index == 2'd2)) begin
                spare_pending <= 1'b0;
            end
        end
    end

endmodule
