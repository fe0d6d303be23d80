// Shift simulation of every scan chain of a netlist
`timescale 1ns/1ps

module scan_tb;

    parameter CHAINS = 2;
    parameter MAX_LENGTH = 4000;

    reg scan_clk = 1'b0;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [CHAINS-1:0] scan_in = 0;
    wire [CHAINS-1:0] scan_out;

    integer length [0:CHAINS-1];
    reg [MAX_LENGTH+63:0] pattern [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer errors;
    integer total;

    `include "scan_dut.vh"

    always #20 scan_clk = ~scan_clk;

    // Each chain gets its own random pattern, shifted in for its length plus
    // 64 bits. After the length, scan_out must repeat scan_in exactly.
    initial begin
        errors = 0;
        total = 0;
        `include "scan_lengths.vh"
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            for (cycle = 0; cycle < MAX_LENGTH + 64; cycle = cycle + 1)
                pattern[chain][cycle] = $random;
        for (cycle = 0; cycle < MAX_LENGTH + 64; cycle = cycle + 1) begin
            @(negedge scan_clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                scan_in[chain] = pattern[chain][cycle];
                if (cycle >= length[chain] && cycle < length[chain] + 64) begin
                    total = total + 1;
                    if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
                        if (errors < 8)
                            $display("chain %0d: bit %0d out is %b, in was %b", chain,
                                     cycle - length[chain], scan_out[chain],
                                     pattern[chain][cycle - length[chain]]);
                        errors = errors + 1;
                    end
                end
            end
        end
        if (errors == 0 && total == CHAINS * 64)
            $display("SCAN PASS: %0d chains", CHAINS);
        else
            $display("SCAN FAIL: %0d of %0d bits wrong", errors, total);
        $finish;
    end

endmodule
