// Four-state check of the osu_switch outputs through reset and light traffic
`timescale 1ns / 100fs

module four_state_tb;

    localparam int BLOCKS = 20;
    localparam int BEATS = BLOCKS * 3;

    // clocks
    logic core_clk = 1'b0;
    logic tod_clk = 1'b0;
    logic pclk = 1'b0;

    always #0.5555 core_clk = ~core_clk;
    always #3.2 tod_clk = ~tod_clk;
    always #5 pclk = ~pclk;

    // inputs, all known from time 0
    logic         core_rst_n = 1'b0;
    logic         tod_rst_n = 1'b0;
    logic         presetn = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_sof = 1'b0;
    logic [511:0] in_data = '0;
    logic [3:0]   out_ready = 4'b1111;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [11:0]  apb_paddr = '0;
    logic [31:0]  apb_pwdata = '0;
    logic [23:0]  tod_count = '0;
    logic [23:0]  tod_gray = '0;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [15:0]  scan_in = '0;

    // outputs
    logic [3:0]   out_valid;
    logic [3:0]   out_first;
    logic [3:0]   out_last;
    logic [255:0] out_data [4];
    logic [10:0]  out_service [4];
    logic [38:0]  out_rate [4];
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [15:0]  scan_out;

    osu_switch dut (
        .core_clk     (core_clk),
        .tod_clk      (tod_clk),
        .pclk         (pclk),
        .core_rst_n   (core_rst_n),
        .tod_rst_n    (tod_rst_n),
        .presetn      (presetn),
        .in_valid     (in_valid),
        .in_sof       (in_sof),
        .in_data      (in_data),
        .out0_valid   (out_valid[0]),
        .out0_ready   (out_ready[0]),
        .out0_data    (out_data[0]),
        .out0_first   (out_first[0]),
        .out0_last    (out_last[0]),
        .out0_service (out_service[0]),
        .out0_rate    (out_rate[0]),
        .out1_valid   (out_valid[1]),
        .out1_ready   (out_ready[1]),
        .out1_data    (out_data[1]),
        .out1_first   (out_first[1]),
        .out1_last    (out_last[1]),
        .out1_service (out_service[1]),
        .out1_rate    (out_rate[1]),
        .out2_valid   (out_valid[2]),
        .out2_ready   (out_ready[2]),
        .out2_data    (out_data[2]),
        .out2_first   (out_first[2]),
        .out2_last    (out_last[2]),
        .out2_service (out_service[2]),
        .out2_rate    (out_rate[2]),
        .out3_valid   (out_valid[3]),
        .out3_ready   (out_ready[3]),
        .out3_data    (out_data[3]),
        .out3_first   (out_first[3]),
        .out3_last    (out_last[3]),
        .out3_service (out_service[3]),
        .out3_rate    (out_rate[3]),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .tod_gray     (tod_gray),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // time of day, one Gray step per tod_clk cycle
    always @(posedge tod_clk) begin
        tod_count <= tod_count + 1'b1;
        tod_gray  <= (tod_count + 1'b1) ^ ((tod_count + 1'b1) >> 1);
    end

    // checks
    logic checking = 1'b0;
    int   failures = 0;
    int   words_seen [4] = '{0, 0, 0, 0};
    int   blocks_seen [4] = '{0, 0, 0, 0};

    function automatic void expect_known(input string name, input logic unknown);
        if (unknown) begin
            failures++;
            if (failures <= 20)
                $display("FAIL %0.3f ns: %s is unknown", $realtime, name);
        end
    endfunction

    // Outputs are read at the falling edge of core_clk, half a cycle after
    // they change.
    always @(negedge core_clk) begin
        if (checking) begin
            for (int port = 0; port < 4; port++) begin
                expect_known($sformatf("out%0d_valid", port), $isunknown(out_valid[port]));
                expect_known($sformatf("out%0d_first", port), $isunknown(out_first[port]));
                expect_known($sformatf("out%0d_last", port), $isunknown(out_last[port]));
                if (out_valid[port] === 1'b1) begin
                    expect_known($sformatf("out%0d_data", port), $isunknown(out_data[port]));
                    expect_known($sformatf("out%0d_service", port), $isunknown(out_service[port]));
                    expect_known($sformatf("out%0d_rate", port), $isunknown(out_rate[port]));
                    words_seen[port]++;
                    if (out_first[port] === 1'b1)
                        blocks_seen[port]++;
                end
            end
            expect_known("apb_pready", $isunknown(apb_pready));
            expect_known("apb_pslverr", $isunknown(apb_pslverr));
            expect_known("scan_out", $isunknown(scan_out));
            if (apb_pready === 1'b1)
                expect_known("apb_prdata", $isunknown(apb_prdata));
        end
    end

    // APB
    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
        @(posedge pclk);
        apb_psel    <= 1'b1;
        apb_pwrite  <= write;
        apb_paddr   <= address;
        apb_pwdata  <= write_data;
        @(posedge pclk);
        apb_penable <= 1'b1;
        do
            @(posedge pclk);
        while (apb_pready !== 1'b1);
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite  <= 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] write_data);
        logic [31:0] value;
        logic        error;
        apb_access(1'b1, address, write_data, value, error);
        if (error !== 1'b0) begin
            $display("FAIL APB write to 0x%03h ended with PSLVERR", address);
            failures++;
        end
    endtask

    // Enable and port are context bits 38 to 36, which are bits 6 to 4 of CTX_DATA_HI.
    task automatic enable_service(input int service, input int port);
        logic [31:0] value;
        logic        error;
        apb_write(12'h100, service);
        apb_write(12'h108, 32'h40 | (port << 4));
        apb_write(12'h10C, 32'h10);
        do
            apb_access(1'b0, 12'h10C, 32'h0, value, error);
        while (value[31] !== 1'b0);
    endtask

    // ingress stream
    logic [7:0] stream [BEATS * 64];

    function automatic logic [7:0] header_crc(input logic [23:0] header);
        logic [7:0] crc;
        logic       feedback;
        crc = 8'h00;
        for (int position = 23; position >= 0; position--) begin
            feedback = crc[7] ^ header[position];
            crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        end
        return crc;
    endfunction

    // Eight idle blocks lock the locator, then two data blocks for each of
    // services 5 to 8 (ports 0 to 3), then idle blocks again.
    task automatic build_stream();
        logic [23:0] header;
        int          service;
        logic [1:0]  block_type;
        for (int block = 0; block < BLOCKS; block++) begin
            if (block >= 8 && block < 16) begin
                service = 5 + (block % 4);
                block_type = 2'b01;
            end else begin
                service = 0;
                block_type = 2'b10;
            end
            header = {service[10:0], block_type, 11'h000};
            stream[block * 192] = header[23:16];
            stream[block * 192 + 1] = header[15:8];
            stream[block * 192 + 2] = header[7:0];
            stream[block * 192 + 3] = header_crc(header);
            for (int index = 4; index < 192; index++)
                stream[block * 192 + index] = 8'(block * 37 + index);
        end
    endtask

    task automatic send_stream();
        for (int beat = 0; beat < BEATS; beat++) begin
            @(posedge core_clk);
            in_valid <= 1'b1;
            in_sof   <= (beat == 0);
            for (int index = 0; index < 64; index++)
                in_data[511 - 8 * index -: 8] <= stream[beat * 64 + index];
        end
        @(posedge core_clk);
        in_valid <= 1'b0;
        in_sof   <= 1'b0;
        in_data  <= '0;
    endtask

    // watchdog
    initial begin
        #20us;
        $display("FAIL watchdog at %0t", $time);
        $fatal(1, "four-state run did not finish");
    end

    initial begin
        logic [31:0] value;
        logic        error;

        // All three resets start asserted. Checking starts at the third pclk
        // edge, by which every output must already be driven.
        #25 checking = 1'b1;
        #75 tod_rst_n = 1'b1;
        #20 presetn = 1'b1;
        #20 core_rst_n = 1'b1;

        // Accesses end with PSLVERR until the contexts are cleared.
        do
            apb_access(1'b0, 12'h004, 32'h0, value, error);
        while (error !== 1'b0 || value[0] !== 1'b1);
        $display("initialization done at %0.3f ns", $realtime);

        for (int port = 0; port < 4; port++)
            enable_service(5 + port, port);

        // traffic, with the APB idle
        build_stream();
        send_stream();
        repeat (400)
            @(posedge core_clk);

        for (int port = 0; port < 4; port++) begin
            $display("port %0d: %0d words, %0d blocks", port, words_seen[port], blocks_seen[port]);
            if (blocks_seen[port] == 0) begin
                $display("FAIL port %0d sent nothing, so its data outputs went unchecked", port);
                failures++;
            end
        end
        if (failures != 0)
            $fatal(1, "FOUR_STATE FAIL, %0d failures", failures);
        $display("FOUR_STATE PASS at %0.3f ns", $realtime);
        $finish;
    end

endmodule
