// Word FIFO filled a beat (two words) at a time, with clock gates for each entry
module word_fifo #(
    parameter int WIDTH = 258,
    parameter int DEPTH = 4
) (
    input  logic                       clk,
    input  logic                       reset_n,
    input  logic                       scan_en,
    input  logic                       write_pair,
    input  logic [WIDTH-1:0]           write_upper,
    input  logic [WIDTH-1:0]           write_lower,
    input  logic                       read,
    output logic [WIDTH-1:0]           read_word,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
    localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

    function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
        return (pointer == LAST) ? '0 : pointer + 1'b1;
    endfunction

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] write_second;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [WIDTH-1:0]         entry [DEPTH];

    assign write_second = advance(write_pointer);

    // entries
    // Each entry loads through one clock gate for every GATE_SLICE bits, so that a gate drives
    // about as many registers as one leaf of the clock tree. The last slice takes the rest.
    localparam int GATE_SLICE = 64;
    localparam int SLICES = (WIDTH > GATE_SLICE) ? WIDTH / GATE_SLICE : 1;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_write;
        logic entry_upper;
        wire  [WIDTH-1:0] stored;

        assign entry_write = write_pair && ((write_pointer == POINTER_WIDTH'(i)) || (write_second == POINTER_WIDTH'(i)));
        assign entry_upper = write_pointer == POINTER_WIDTH'(i);

        for (genvar s = 0; s < SLICES; s++) begin : g_slice
            localparam int LOW = s * GATE_SLICE;
            localparam int SIZE = (s == SLICES - 1) ? WIDTH - LOW : GATE_SLICE;

            logic slice_clock;
            logic [SIZE-1:0] stored_slice;

            clock_gate u_clock_gate (
                .clk          (clk),
                .enable       (entry_write),
                .test_enable  (scan_en),
                .gated_clk    (slice_clock)
            );

            always_ff @(posedge slice_clock) begin
                stored_slice <= entry_upper ? write_upper[LOW +: SIZE] : write_lower[LOW +: SIZE];
            end

            assign stored[LOW +: SIZE] = stored_slice;
        end

        assign entry[i] = stored;
    end

    assign read_word = entry[read_pointer];

    // A read of an empty FIFO is allowed in the cycle that writes a pair, and skips the upper
    // word, which the caller has taken straight from its source.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (write_pair) begin
                write_pointer <= advance(write_second);
            end
            if (read) begin
                read_pointer <= advance(read_pointer);
            end
            count <= count + (write_pair ? COUNT_WIDTH'(2) : '0) - COUNT_WIDTH'(read);
        end
    end

    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert (!write_pair || (count <= COUNT_WIDTH'(DEPTH - 2)));
            assert (!read || (count != 0) || write_pair);
        end
    end

endmodule
