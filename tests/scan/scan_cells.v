// Scan flop models for shift simulation, with 100 ps of clock-to-output so
// that zero-delay clock buffers cannot race the next flop in a chain
`timescale 1ns/1ps

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output reg Q;
    input CLK, D, RESET_B, SCD, SCE;

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= #0.1 1'b0;
        else
            Q <= #0.1 (SCE ? SCD : D);
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output reg Q;
    input CLK, D, RESET_B, SCD, SCE;

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= #0.1 1'b0;
        else
            Q <= #0.1 (SCE ? SCD : D);
endmodule
