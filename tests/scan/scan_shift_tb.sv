// Scan shift bench for a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    `include "scan_shift_sizes.svh"

    logic shift_clock = 1'b0;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] stimulus [CYCLES];
    string stimulus_file;

    `include "scan_shift_dut.svh"

    // tester clock, 100 MHz on every clock port
    always #5 shift_clock = ~shift_clock;

    // A bit goes in while the clock is low and scan_out is read 1 ns before
    // the next rising edge.
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file))
            stimulus_file = "scan_in.mem";
        $readmemb(stimulus_file, stimulus);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = stimulus[cycle];
            #4;
            $display("SCAN_OUT %0d %b", cycle, scan_out);
            #6;
        end
        $display("SCAN_DONE %0d cycles", CYCLES);
        $finish;
    end

endmodule
