// Control and status registers, event counters and the indirect context window.
// An access from the APB bridge is decoded in its request cycle and answered in the next with
// register_done, read data and error. A write to CTX_COMMAND starts one context command at the queue
// manager, and the window's registers refuse writes until context_done returns.
module register_file (
    input  logic        clk,
    input  logic        reset_n,

    // access from the APB bridge
    input  logic        register_request,
    input  logic        register_write,
    input  logic [11:0] register_address,
    input  logic [31:0] register_write_data,
    output logic        register_done,
    output logic [31:0] register_read_data,
    output logic        register_error,

    // settings
    output logic [3:0]  presync_threshold,
    output logic [3:0]  loss_threshold,
    output logic [8:0]  port_cap [4],

    // context command
    output logic        context_request,
    output logic        context_write,
    output logic [1:0]  context_table,
    output logic [10:0] context_index,
    output logic [38:0] context_write_data,
    input  logic        context_done,
    input  logic [38:0] context_read_data,

    // status
    input  logic        init_busy,
    input  logic [1:0]  locator_state,
    input  logic [23:0] time_of_day,
    input  logic        time_of_day_valid,
    input  logic [8:0]  free_slots,
    input  logic [8:0]  port_slots [4],

    // events
    input  logic        frame_event,
    input  logic        drop_header_event,
    input  logic        drop_idle_event,
    input  logic        drop_no_slot_event,
    input  logic        drop_disabled_event,
    input  logic        drop_cap_event,
    input  logic        accept_event,
    input  logic [3:0]  port_block_event
);

    localparam logic [31:0] IDENTIFIER = 32'h4F53_5531;

    // word offsets
    localparam logic [9:0] WORD_ID = 10'h000;
    localparam logic [9:0] WORD_STATUS = 10'h001;
    localparam logic [9:0] WORD_LOCATOR = 10'h002;
    localparam logic [9:0] WORD_FRAME_COUNT = 10'h003;
    localparam logic [9:0] WORD_BLOCKS_IN = 10'h009;
    localparam logic [9:0] WORD_TIME_OF_DAY = 10'h00A;
    localparam logic [9:0] WORD_PORT_CAP = 10'h010;
    localparam logic [9:0] WORD_PORT_SLOTS = 10'h014;
    localparam logic [9:0] WORD_PORT_BLOCKS = 10'h018;
    localparam logic [9:0] WORD_CONTEXT_INDEX = 10'h040;
    localparam logic [9:0] WORD_CONTEXT_DATA_LOW = 10'h041;
    localparam logic [9:0] WORD_CONTEXT_DATA_HIGH = 10'h042;
    localparam logic [9:0] WORD_CONTEXT_COMMAND = 10'h043;

    localparam int COUNTERS = 11;

    // event counters
    // Counter k counts event k: frame, the five drops and accept (words 0x03 to 0x09), then the four
    // ports (words 0x18 to 0x1B). The events are registered first to keep the other units' logic out of
    // the 32-bit increments.
    logic [COUNTERS-1:0] events;
    logic [31:0]         event_count [COUNTERS];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            events <= '0;
        end else begin
            events <= {port_block_event,
                       accept_event,
                       drop_cap_event,
                       drop_disabled_event,
                       drop_no_slot_event,
                       drop_idle_event,
                       drop_header_event,
                       frame_event};
        end
    end

    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                event_count[k] <= '0;
            end else if (events[k]) begin
                event_count[k] <= event_count[k] + 32'd1;
            end
        end
    end

    // decode
    logic [9:0]  word;
    logic [1:0]  port;
    logic        write_access;
    logic        read_only_word;
    logic        context_word;
    logic        mapped;
    logic [31:0] read_value;
    logic        command_busy;

    assign word = register_address[11:2];
    assign port = register_address[3:2];
    assign write_access = register_request && register_write;

    always_comb begin
        read_value = '0;
        mapped = 1'b1;
        read_only_word = 1'b0;
        context_word = 1'b0;

        if (word >= WORD_FRAME_COUNT && word <= WORD_BLOCKS_IN) begin
            read_value = event_count[word[3:0] - 4'd3];
            read_only_word = 1'b1;
        end else if (word >= WORD_PORT_CAP && word < WORD_PORT_CAP + 10'd4) begin
            read_value[8:0] = port_cap[port];
        end else if (word >= WORD_PORT_SLOTS && word < WORD_PORT_SLOTS + 10'd4) begin
            read_value[8:0] = port_slots[port];
            read_only_word = 1'b1;
        end else if (word >= WORD_PORT_BLOCKS && word < WORD_PORT_BLOCKS + 10'd4) begin
            read_value = event_count[7 + int'(port)];
            read_only_word = 1'b1;
        end else begin
            case (word)
                WORD_ID: begin
                    read_value = IDENTIFIER;
                    read_only_word = 1'b1;
                end
                WORD_STATUS: begin
                    read_value[0] = !init_busy;
                    read_value[2:1] = locator_state;
                    read_value[3] = time_of_day_valid;
                    read_value[16:8] = free_slots;
                    read_only_word = 1'b1;
                end
                WORD_LOCATOR: begin
                    read_value[3:0] = presync_threshold;
                    read_value[11:8] = loss_threshold;
                end
                WORD_TIME_OF_DAY: begin
                    read_value[23:0] = time_of_day;
                    read_only_word = 1'b1;
                end
                WORD_CONTEXT_INDEX: begin
                    read_value[10:0] = context_index;
                    context_word = 1'b1;
                end
                WORD_CONTEXT_DATA_LOW: begin
                    read_value = context_write_data[31:0];
                    context_word = 1'b1;
                end
                WORD_CONTEXT_DATA_HIGH: begin
                    read_value[6:0] = context_write_data[38:32];
                    context_word = 1'b1;
                end
                WORD_CONTEXT_COMMAND: begin
                    read_value[31] = command_busy;
                    read_value[4] = context_write;
                    read_value[1:0] = context_table;
                    context_word = 1'b1;
                end
                default: begin
                    mapped = 1'b0;
                end
            endcase
        end
    end

    // A refused write has no effect at all, a table-3 command included.
    logic refused;
    logic write_enable;

    assign refused = !mapped
                  || (register_write && context_word && command_busy)
                  || (register_write && word == WORD_CONTEXT_COMMAND && register_write_data[1:0] == 2'd3);
    assign write_enable = write_access && !refused && !read_only_word;

    // answer
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            register_done <= 1'b0;
        end else begin
            register_done <= register_request;
        end
    end

    always_ff @(posedge clk) begin
        if (register_request) begin
            register_read_data <= read_value;
            register_error <= refused;
        end
    end

    // settings
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            presync_threshold <= 4'd6;
            loss_threshold <= 4'd7;
        end else if (write_enable && word == WORD_LOCATOR) begin
            presync_threshold <= register_write_data[3:0];
            loss_threshold <= register_write_data[11:8];
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_port_cap
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                port_cap[p] <= 9'd64;
            end else if (write_enable && word == WORD_PORT_CAP + 10'(p)) begin
                port_cap[p] <= register_write_data[8:0];
            end
        end
    end

    // context window
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            context_index <= '0;
        end else if (write_enable && word == WORD_CONTEXT_INDEX) begin
            context_index <= register_write_data[10:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            context_write_data <= '0;
        end else if (write_enable && word == WORD_CONTEXT_DATA_LOW) begin
            context_write_data[31:0] <= register_write_data;
        end else if (write_enable && word == WORD_CONTEXT_DATA_HIGH) begin
            context_write_data[38:32] <= register_write_data[6:0];
        end else if (context_done && !context_write) begin
            context_write_data <= context_read_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            context_request <= 1'b0;
            command_busy <= 1'b0;
            context_write <= 1'b0;
            context_table <= 2'd0;
        end else begin
            context_request <= 1'b0;

            if (write_enable && word == WORD_CONTEXT_COMMAND) begin
                context_request <= 1'b1;
                command_busy <= 1'b1;
                context_write <= register_write_data[4];
                context_table <= register_write_data[1:0];
            end else if (context_done) begin
                command_busy <= 1'b0;
            end
        end
    end

endmodule
