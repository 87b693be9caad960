// Behavioural models of the kit's SRAM macros for simulation. A write replaces
// the word. Read data appears one cycle after a read; in every other cycle the
// output is scrambled, so a design that uses it then is caught.

module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);
  logic [255:0] memory [256];
  logic [255:0] scramble;

  initial begin
    scramble = {8{32'h6A09E667}};
    for (int i = 0; i < 256; i++) begin
      scramble = {scramble[254:0], scramble[255] ^ scramble[253] ^ scramble[250] ^ scramble[245]};
      memory[i] = scramble;
    end
  end

  always @(posedge clk) begin
    scramble <= {scramble[254:0], scramble[255] ^ scramble[253] ^ scramble[250] ^ scramble[245]};
    if (ce_in && we_in) memory[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= memory[addr_in];
    else rd_out <= scramble;
  end
endmodule

module fakeram7_2048x39 (
    output logic [38:0] rd_out,
    input  logic [10:0] addr_in,
    input  logic        we_in,
    input  logic [38:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
  logic [38:0] memory [2048];
  logic [38:0] scramble;

  initial begin
    scramble = 39'h5B_E0CD_19AB;
    for (int i = 0; i < 2048; i++) begin
      scramble = {scramble[37:0], scramble[38] ^ scramble[34]};
      memory[i] = scramble;
    end
  end

  always @(posedge clk) begin
    scramble <= {scramble[37:0], scramble[38] ^ scramble[34]};
    if (ce_in && we_in) memory[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= memory[addr_in];
    else rd_out <= scramble;
  end
endmodule

module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);
  logic [31:0] memory [256];
  logic [31:0] scramble;

  initial begin
    scramble = 32'h3C6E_F372;
    for (int i = 0; i < 256; i++) begin
      scramble = {scramble[30:0], scramble[31] ^ scramble[21] ^ scramble[1] ^ scramble[0]};
      memory[i] = scramble;
    end
  end

  always @(posedge clk) begin
    scramble <= {scramble[30:0], scramble[31] ^ scramble[21] ^ scramble[1] ^ scramble[0]};
    if (ce_in && we_in) memory[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= memory[addr_in];
    else rd_out <= scramble;
  end
endmodule
