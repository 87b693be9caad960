// Four-state models of the fakeram7 macros

module fakeram7_four_state #(
    parameter WORDS = 256,
    parameter ADDRESS_BITS = 8,
    parameter WIDTH = 32
) (
    input                         clk,
    input                         ce_in,
    input                         we_in,
    input      [ADDRESS_BITS-1:0] addr_in,
    input      [WIDTH-1:0]        wd_in,
    output reg [WIDTH-1:0]        rd_out
);

    reg [WIDTH-1:0] memory [0:WORDS-1];
    integer word;

    // An unknown enable, write or address makes the read unknown, and a write
    // that may have happened at an unknown address spoils the whole array.
    always @(posedge clk) begin
        if (ce_in !== 1'b0) begin
            if (^{ce_in, we_in, addr_in} === 1'bx) begin
                rd_out <= {WIDTH{1'bx}};
                if (we_in !== 1'b0)
                    for (word = 0; word < WORDS; word = word + 1)
                        memory[word] <= {WIDTH{1'bx}};
            end else if (we_in) begin
                memory[addr_in] <= wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule

module fakeram7_256x256 (
    input          clk,
    input          ce_in,
    input          we_in,
    input  [7:0]   addr_in,
    input  [255:0] wd_in,
    output [255:0] rd_out
);

    fakeram7_four_state #(.WORDS(256), .ADDRESS_BITS(8), .WIDTH(256)) u_model (
        .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in), .rd_out (rd_out)
    );

endmodule

module fakeram7_2048x39 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [10:0] addr_in,
    input  [38:0] wd_in,
    output [38:0] rd_out
);

    fakeram7_four_state #(.WORDS(2048), .ADDRESS_BITS(11), .WIDTH(39)) u_model (
        .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in), .rd_out (rd_out)
    );

endmodule

module fakeram7_256x32 (
    input         clk,
    input         ce_in,
    input         we_in,
    input  [7:0]  addr_in,
    input  [31:0] wd_in,
    output [31:0] rd_out
);

    fakeram7_four_state #(.WORDS(256), .ADDRESS_BITS(8), .WIDTH(32)) u_model (
        .clk (clk), .ce_in (ce_in), .we_in (we_in), .addr_in (addr_in), .wd_in (wd_in), .rd_out (rd_out)
    );

endmodule
