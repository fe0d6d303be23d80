// Four-state start-up check of lambro_dbf
`timescale 1ns/1ps

module fourstate_tb;

    reg clk_main = 1'b0;
    reg scan_clk = 1'b0;
    reg rst_n;
    reg [47:0] in_data = 48'h0;
    reg [1:0] in_type = 2'b00;
    reg in_valid = 1'b0;
    reg test_mode = 1'b0;
    reg scan_en = 1'b0;
    reg [10:0] scan_in = 11'h0;
    wire [63:0] out_data;
    wire out_valid;
    wire out_last;
    wire in_phase;
    wire out_phase;
    wire [10:0] scan_out;

    integer cycle;
    integer unknown;

    lambro_dbf dut (
        .clk_main  (clk_main),
        .scan_clk  (scan_clk),
        .rst_n     (rst_n),
        .in_data   (in_data),
        .in_type   (in_type),
        .in_valid  (in_valid),
        .in_phase  (in_phase),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_last  (out_last),
        .out_phase (out_phase),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    always #4.3478 clk_main = ~clk_main;

    // Reset held from time zero, or never asserted with +no_reset (the bad input)
    initial begin
        if ($test$plusargs("no_reset"))
            rst_n = 1'b1;
        else
            rst_n = 1'b0;
        unknown = 0;
        for (cycle = 0; cycle < 12; cycle = cycle + 1)
            @(posedge clk_main);
        #1 rst_n = 1'b1;

        // Past the release sequence, every control output must be known
        for (cycle = 0; cycle < 16; cycle = cycle + 1)
            @(posedge clk_main);
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk_main);
            if ((^{out_valid, out_last, in_phase, out_phase}) === 1'bx) begin
                if (unknown < 5)
                    $display("unknown control output at cycle %0d: valid=%b last=%b in_phase=%b out_phase=%b",
                             cycle, out_valid, out_last, in_phase, out_phase);
                unknown = unknown + 1;
            end
        end
        if (unknown == 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
        $finish;
    end

endmodule
