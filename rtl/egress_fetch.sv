// Egress fetch arbiter. Each cycle the buffer reads one bank, and among the ports whose
// registered request says they want that bank's beat, one wins in round robin. The winner's slot
// goes to the bank in the same cycle, so the request, pointer and slot registers feed only the
// grant and a four-way select here. The release of a slot is registered from the read of beat 2.
module egress_fetch (
    input  logic            clk,
    input  logic            reset_n,
    input  logic [3:0]      request,
    input  logic [3:0][7:0] port_slot,
    input  logic [3:0]      port_last,
    output logic [3:0]      grant,
    output logic            read_valid,
    output logic [7:0]      read_slot,
    output logic            release_valid,
    output logic [7:0]      release_slot,
    output logic [1:0]      release_port
);

    // one-hot port with the highest priority
    logic [3:0] priority_port;

    // Port p wins if it requests and no port from the priority port up to p - 1 requests.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic searching;
            logic blocked;
            searching = !priority_port[p];
            blocked = 1'b0;
            for (int distance = 1; distance < 4; distance++) begin
                if (searching && request[(p + 4 - distance) % 4]) begin
                    blocked = 1'b1;
                end
                if (priority_port[(p + 4 - distance) % 4]) begin
                    searching = 1'b0;
                end
            end
            grant[p] = request[p] && !blocked;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            priority_port <= 4'b0001;
        end else if (request != 4'b0000) begin
            priority_port <= {grant[2:0], grant[3]};
        end
    end

    assign read_valid = request != 4'b0000;

    always_comb begin
        read_slot = 8'd0;
        for (int p = 0; p < 4; p++) begin
            read_slot = read_slot | (grant[p] ? port_slot[p] : 8'd0);
        end
    end

    // slot release
    logic [1:0] grant_port;

    always_comb begin
        grant_port = 2'd0;
        for (int p = 0; p < 4; p++) begin
            if (grant[p]) begin
                grant_port = 2'(p);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= (grant & port_last) != 4'b0000;
        end
    end

    always_ff @(posedge clk) begin
        release_slot <= read_slot;
        release_port <= grant_port;
    end

    always_ff @(posedge clk) begin
        if (reset_n) begin
            assert ((grant & (grant - 4'd1)) == 4'b0000);
            assert ((priority_port != 4'b0000) && ((priority_port & (priority_port - 4'd1)) == 4'b0000));
        end
    end

endmodule
