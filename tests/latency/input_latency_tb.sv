// Input-to-accumulator latency of lambro_dbf
`timescale 1ns/1ps

module input_latency_tb;

    localparam real PERIOD_NS = 8.6956;
    localparam real DRIVE_DELAY_NS = 3.0;
    localparam int LIMIT_HALF_CYCLES = 10;
    localparam int TIMEOUT_HALF_CYCLES = 40;

    localparam logic [1:0] TYPE_SAMPLE = 2'b00;
    localparam logic [1:0] TYPE_HEADER = 2'b01;
    localparam logic [1:0] TYPE_CONFIG = 2'b10;
    localparam logic [1:0] TYPE_END = 2'b11;

    // Tracked beat and weights, as {Q, I}
    // The beat comes late enough in the snapshot that every accumulator
    // already holds the zero sum of the beats before it, so an unknown value
    // at any point of the measurement is a failure.
    localparam int TRACKED_BEAT = 5;
    localparam logic [23:0] SAMPLE_EVEN = {12'hE4B, 12'h135};
    localparam logic [23:0] SAMPLE_ODD = {12'h27A, 12'h9C6};
    localparam logic [23:0] WEIGHT_EVEN = {12'h000, 12'h001};
    localparam logic [23:0] WEIGHT_ODD = {12'h001, 12'h000};

    logic        clk_main = 1'b0;
    logic        rst_n = 1'b0;
    logic [47:0] in_data = '0;
    logic [1:0]  in_type = '0;
    logic        in_valid = 1'b0;
    logic        in_phase;
    logic [63:0] out_data;
    logic        out_valid;
    logic        out_last;
    logic        out_phase;
    logic [10:0] scan_out;

    lambro_dbf dut (
        .clk_main  (clk_main),
        .scan_clk  (1'b0),
        .rst_n     (rst_n),
        .in_data   (in_data),
        .in_type   (in_type),
        .in_valid  (in_valid),
        .in_phase  (in_phase),
        .out_data  (out_data),
        .out_valid (out_valid),
        .out_last  (out_last),
        .out_phase (out_phase),
        .test_mode (1'b0),
        .scan_en   (1'b0),
        .scan_in   (11'h000),
        .scan_out  (scan_out)
    );

    always #(PERIOD_NS / 2.0) clk_main = ~clk_main;

    int edge_count = 0;

    always @(posedge clk_main)
        edge_count <= edge_count + 1;

    // Beam accumulators, index 2p + b for beam b of partition p
    wire [7:0][57:0] accumulator;

    wire         beat_valid;
    wire  [47:0] beat_data;

    // The probes into the design, whose names depend on how it was read:
    // scripts/input_latency.py writes them for each form
    `include "probes.vh"

    // Expected sums, {im, re} of 29 bits each
    function automatic logic [57:0] product(input logic [23:0] sample, input logic [23:0] weight);
        logic signed [28:0] real_part;
        logic signed [28:0] imaginary_part;
        real_part = $signed(sample[11:0]) * $signed(weight[11:0]) - $signed(sample[23:12]) * $signed(weight[23:12]);
        imaginary_part = $signed(sample[11:0]) * $signed(weight[23:12]) + $signed(sample[23:12]) * $signed(weight[11:0]);
        return {imaginary_part, real_part};
    endfunction

    function automatic logic [57:0] sum(input logic [57:0] a, input logic [57:0] b);
        return {a[57:29] + b[57:29], a[28:0] + b[28:0]};
    endfunction

    // Bus, driven just after a clk_qtr edge and taken at the next one
    task automatic next_drive_point();
        logic phase;
        do begin
            @(negedge clk_main);
            phase = in_phase;
            @(posedge clk_main);
        end while (phase !== 1'b1);
        #(DRIVE_DELAY_NS);
    endtask

    task automatic send(input logic [1:0] beat_type, input logic [47:0] data, output int capture);
        next_drive_point();
        in_valid = 1'b1;
        in_type = beat_type;
        in_data = data;
        capture = edge_count + 4;
    endtask

    task automatic beat(input logic [1:0] beat_type, input logic [47:0] data);
        int capture;
        send(beat_type, data, capture);
    endtask

    // Measurement
    int  tracked_capture = 0;
    int  arrival [4][2][2];
    bit  measured = 1'b0;
    int  latency [2][2];

    task automatic verdict(input bit pass, input string message);
        $display("LATENCY %s: %s", pass ? "PASS" : "FAIL", message);
        $finish(0);
    endtask

    // Sample s of the beat reaches beam b of partition p at the first edge
    // at which that accumulator holds a sum with the sample's product in it.
    initial begin : monitor
        logic [57:0] alone [2][2];
        logic [57:0] both [2];
        logic [57:0] value;
        bit          complete;
        int          captured;
        int          elapsed;

        // The sums must tell the two samples apart, and from zero
        for (int b = 0; b < 2; b++) begin
            alone[0][b] = product(SAMPLE_EVEN, b ? WEIGHT_ODD : WEIGHT_EVEN);
            alone[1][b] = product(SAMPLE_ODD, b ? WEIGHT_ODD : WEIGHT_EVEN);
            both[b] = sum(alone[0][b], alone[1][b]);
            if (alone[0][b] == '0 || alone[1][b] == '0 || both[b] == '0 || alone[0][b] == alone[1][b])
                verdict(1'b0, $sformatf("beam %0d cannot tell the samples of the beat apart", b));
        end
        for (int p = 0; p < 4; p++)
            for (int s = 0; s < 2; s++)
                for (int b = 0; b < 2; b++)
                    arrival[p][s][b] = -1;

        // Origin: the edge at which the input register takes the beat, which
        // must be the clk_qtr edge the bus was driven for
        captured = -1;
        wait (tracked_capture > 0);
        forever begin
            @(posedge clk_main);
            #1;
            if (captured < 0 && beat_valid === 1'b1
                    && beat_data === {SAMPLE_ODD, SAMPLE_EVEN})
                captured = edge_count;
            if (captured < 0 && edge_count < tracked_capture)
                continue;
            if (captured != tracked_capture)
                verdict(1'b0, $sformatf("the input register does not take the beat at the clk_qtr edge %0d",
                                        tracked_capture));
            elapsed = edge_count - captured;

            complete = 1'b1;
            for (int p = 0; p < 4; p++) begin
                for (int b = 0; b < 2; b++) begin
                    value = accumulator[2 * p + b];
                    if ($isunknown(value))
                        verdict(1'b0, $sformatf("beam %0d of u_beam%0d is unknown %0d edges after capture",
                                                b, p, elapsed));
                    if (value != '0 && value != alone[0][b] && value != alone[1][b] && value != both[b])
                        verdict(1'b0, $sformatf("beam %0d of u_beam%0d holds %h, not a sum of the beat",
                                                b, p, value));
                    if (arrival[p][0][b] < 0 && (value == alone[0][b] || value == both[b]))
                        arrival[p][0][b] = elapsed;
                    if (arrival[p][1][b] < 0 && (value == alone[1][b] || value == both[b]))
                        arrival[p][1][b] = elapsed;
                    if (arrival[p][0][b] < 0 || arrival[p][1][b] < 0)
                        complete = 1'b0;
                end
            end

            if (complete) begin
                for (int s = 0; s < 2; s++)
                    for (int b = 0; b < 2; b++) begin
                        latency[s][b] = 0;
                        for (int p = 0; p < 4; p++)
                            if (arrival[p][s][b] > latency[s][b])
                                latency[s][b] = arrival[p][s][b];
                    end
                measured = 1'b1;
                disable monitor;
            end
            if (elapsed > 2 * TIMEOUT_HALF_CYCLES)
                verdict(1'b0, $sformatf("the beat did not reach every accumulator within %0d half cycles",
                                        TIMEOUT_HALF_CYCLES));
        end
    end

    // Stimulus: reset, gate count 1, weights of set 0, then a pulse of one
    // gate whose samples are zero except the tracked beat
    initial begin
        int worst;

        repeat (12) @(posedge clk_main);
        #(DRIVE_DELAY_NS) rst_n = 1'b1;

        beat(TYPE_CONFIG, 48'd32);
        beat(TYPE_CONFIG, 48'd1);
        beat(TYPE_END, 48'h0);

        beat(TYPE_CONFIG, {2'd1, 2'd0, 4'hF, 40'h0});
        for (int address = 0; address < 64; address++)
            beat(TYPE_CONFIG, {24'h0, address[0] ? WEIGHT_ODD : WEIGHT_EVEN});
        beat(TYPE_END, 48'h0);

        beat(TYPE_HEADER, 48'h3);
        for (int index = 0; index < 64; index++) begin
            if (index == TRACKED_BEAT)
                send(TYPE_SAMPLE, {SAMPLE_ODD, SAMPLE_EVEN}, tracked_capture);
            else
                beat(TYPE_SAMPLE, 48'h0);
        end
        beat(TYPE_END, 48'h0);
        next_drive_point();
        in_valid = 1'b0;

        // A latency is counted in main edges and reported in half cycles
        // (clk_half periods), as doc/plan.rst counts it.
        wait (measured);
        for (int s = 0; s < 2; s++)
            $display("stream %0d: even beam %0.1f, odd beam %0.1f half cycles (%0d and %0d main cycles)",
                     2 * TRACKED_BEAT + s, latency[s][0] / 2.0, latency[s][1] / 2.0,
                     latency[s][0], latency[s][1]);
        worst = 0;
        for (int s = 0; s < 2; s++)
            for (int b = 0; b < 2; b++)
                if (latency[s][b] > worst)
                    worst = latency[s][b];
        verdict(worst <= 2 * LIMIT_HALF_CYCLES,
                $sformatf("%0.1f half cycles (at most %0d)", worst / 2.0, LIMIT_HALF_CYCLES));
    end

endmodule
