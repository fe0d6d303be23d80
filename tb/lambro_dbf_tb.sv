// Self-checking top-level testbench, driven from tests/cases/<test>_in.hex

`timescale 1ns/1ps

module lambro_dbf_tb;

    localparam int STIMULUS_DEPTH = 32768;
    localparam int EXPECTED_DEPTH = 16384;
    localparam int MAX_REPORTS = 8;
    localparam int TAIL_CYCLES = 128;
    localparam real DRIVE_DELAY_NS = 3.0;

    localparam logic [3:0] OP_BEAT = 4'h0;
    localparam logic [3:0] OP_IDLE = 4'h1;
    localparam logic [3:0] OP_RESET = 4'h2;
    localparam logic [3:0] OP_WAIT = 4'h3;
    localparam logic [3:0] OP_PART_RESET = 4'h4;
    localparam logic [3:0] OP_HEADER = 4'hA;
    localparam logic [3:0] OP_END = 4'hF;

    localparam logic [1:0] TYPE_SAMPLE = 2'b00;
    localparam logic [1:0] TYPE_HEADER = 2'b01;
    localparam logic [1:0] TYPE_END = 2'b11;

    // DUT ports
    logic        clk_main = 1'b0;
    logic        scan_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [47:0] in_data = '0;
    logic [1:0]  in_type = '0;
    logic        in_valid = 1'b0;
    logic        in_phase;
    logic [63:0] out_data;
    logic        out_valid;
    logic        out_last;
    logic        out_phase;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [10:0] scan_in = '0;
    logic [10:0] scan_out;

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

    // run files
    // An expected word is {any, last, data}. With any set, the interface
    // gives the word no value, so only its last flag and known bits count.
    logic [63:0] stimulus [STIMULUS_DEPTH];
    logic [65:0] expected [EXPECTED_DEPTH];

    string test_name = "";
    real   period_ns = 8.6956;

    int    expected_words = 0;
    int    watchdog_cycles = 0;
    int    first_reset = 0;
    bit    phase_mode = 1'b0;
    bit    measure_figure = 1'b0;

    // clock
    initial begin
        string period_text;
        if ($value$plusargs("period_ns=%s", period_text))
            period_ns = period_text.atoreal();
        forever #(period_ns / 2.0) clk_main = ~clk_main;
    end

    // failures
    int errors = 0;
    int cycle = 0;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL %s (cycle %0d)", message, cycle);
        if (errors >= MAX_REPORTS)
            $finish;
    endtask

    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    endtask

    // load the run
    task automatic load();
        bit found_end = 1'b0;

        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL no +test= plusarg");
            $finish;
        end
        for (int i = 0; i < STIMULUS_DEPTH; i++)
            stimulus[i] = '0;
        for (int i = 0; i < EXPECTED_DEPTH; i++)
            expected[i] = {2'b00, 64'hBAD0_BAD0_BAD0_BAD0};
        $readmemh($sformatf("tests/cases/%s_in.hex", test_name), stimulus);
        $readmemh($sformatf("tests/cases/%s_out.hex", test_name), expected);

        if (stimulus[0][63:60] != OP_HEADER) begin
            $display("BENCH FAIL tests/cases/%s_in.hex is missing or has no header", test_name);
            $finish;
        end
        watchdog_cycles = int'(stimulus[0][59:32]);
        measure_figure = stimulus[0][25];
        phase_mode = stimulus[0][24];
        first_reset = int'(stimulus[0][23:16]);
        expected_words = int'(stimulus[0][15:0]);
        for (int i = 1; i < STIMULUS_DEPTH; i++)
            if (stimulus[i][63:60] == OP_END)
                found_end = 1'b1;
        if (!found_end || first_reset < 10 || expected_words < 1 || expected_words > EXPECTED_DEPTH
                || expected[expected_words - 1][64] !== 1'b1) begin
            $display("BENCH FAIL run files of %s are incomplete", test_name);
            $finish;
        end
        $display("run %s: %0d words expected, watchdog %0d cycles", test_name, expected_words,
                 watchdog_cycles);
        if (phase_mode)
            $display("bus aligned to in_phase alone");
    endtask

    // reset and phase bookkeeping, in main edges counted from 1
    int  reset_first = 1;      // A, first edge that samples rst_n low
    int  reset_last = 0;       // S, last edge that samples it low
    int  checks_from = 6;
    bit  released = 1'b0;
    int  reset_delay = 0;
    int  reset_length = 0;
    bit  reset_pending = 1'b0;
    bit  reset_low = 1'b0;
    int  last_phase_high = -100;
    bit  previous_phase = 1'b0;

    // Partition resets alone
    // The top drives both partition resets from one sequencer. The partition's
    // own bench runs on a copy of the top (tb/lambro_dbf_cut.sv) whose
    // partitions also take rst_main_n from part_cut_n, and the top's bench
    // leaves it unread.
    logic part_cut_n = 1'b1;
    int   part_reset_left = 0;

    // stimulus and monitor state
    int  pointer = 1;
    int  idle_left = 0;
    bit  stimulus_done = 1'b0;
    int  word_index = 0;
    int  tail_left = TAIL_CYCLES;

    // snapshot figure
    bit      in_measured_pulse = 1'b0;
    int      pulse_first = -1;
    int      pulse_last = 0;
    int      pulse_samples = 0;
    longint  measured_cycles = 0;
    longint  measured_samples = 0;
    int      span_first = -1;
    int      span_last = 0;

    function automatic bit expected_phase(input int edge_index);
        if (!released || edge_index <= reset_last + 11)
            return 1'b0;
        return ((edge_index - reset_last - 12) % 4) == 0;
    endfunction

    function automatic bit counted_drive_point(input int edge_index);
        if (!released)
            return 1'b0;
        if (edge_index == reset_last + 9)
            return 1'b1;
        return edge_index >= reset_last + 13 && ((edge_index - reset_last - 13) % 4) == 0;
    endfunction

    task automatic close_measured_pulse();
        if (in_measured_pulse && pulse_samples > 0) begin
            measured_cycles += longint'(pulse_last - pulse_first + 4);
            measured_samples += longint'(pulse_samples);
        end
        in_measured_pulse = 1'b0;
        pulse_samples = 0;
        pulse_first = -1;
    endtask

    task automatic drive_beat(input logic [63:0] word);
        in_valid = word[50];
        in_type = word[49:48];
        in_data = word[47:0];
        if (measure_figure && word[50]) begin
            if (word[49:48] == TYPE_HEADER || word[49:48] == TYPE_END)
                close_measured_pulse();
            if (word[49:48] == TYPE_HEADER)
                in_measured_pulse = 1'b1;
            if (word[49:48] == TYPE_SAMPLE && in_measured_pulse) begin
                if (pulse_first < 0)
                    pulse_first = cycle;
                pulse_last = cycle;
                pulse_samples++;
                if (span_first < 0)
                    span_first = cycle;
                span_last = cycle;
            end
        end
    endtask

    task automatic drive_idle();
        in_valid = 1'b0;
        in_type = '0;
        in_data = '0;
    endtask

    // next beat of the run, at a point where the neighbor launches one
    task automatic next_beat();
        logic [63:0] word;

        forever begin
            word = stimulus[pointer];
            case (word[63:60])
                OP_BEAT: begin
                    drive_beat(word);
                    pointer++;
                    return;
                end
                OP_IDLE: begin
                    if (idle_left == 0)
                        idle_left = int'(word[31:0]);
                    drive_idle();
                    idle_left--;
                    if (idle_left == 0)
                        pointer++;
                    return;
                end
                OP_WAIT: begin
                    if (word_index >= int'(word[31:0])) begin
                        pointer++;
                    end else begin
                        drive_idle();
                        return;
                    end
                end
                OP_PART_RESET: begin
                    part_cut_n = 1'b0;
                    part_reset_left = int'(word[15:0]);
                    pointer++;
                end
                OP_RESET: begin
                    drive_idle();
                    reset_length = int'(word[15:0]);
                    reset_delay = int'(word[31:16]);
                    reset_pending = 1'b1;
                    pointer++;
                    return;
                end
                OP_END: begin
                    drive_idle();
                    stimulus_done = 1'b1;
                    return;
                end
                default: begin
                    fail($sformatf("bad stimulus word %0d: %h", pointer, word));
                    finish_run();
                end
            endcase
        end
    endtask

    task automatic assert_reset();
        rst_n = 1'b0;
        reset_low = 1'b1;
        reset_pending = 1'b0;
        released = 1'b0;
        reset_first = cycle + 1;
    endtask

    // one main cycle, just after its opening edge
    task automatic step();
        logic       phase;
        logic       valid;
        logic       last;
        logic [63:0] data;
        bit         monitor_point;
        bit         drive_point;

        phase = in_phase;
        valid = out_valid;
        last = out_last;
        data = out_data;

        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog, %0d of %0d words seen", word_index, expected_words));
            finish_run();
        end

        // in_phase and out_phase
        if (cycle >= checks_from) begin
            if ($isunknown({phase, out_phase, valid, last}))
                fail("unknown level on in_phase, out_phase, out_valid or out_last");
            if (out_phase !== phase)
                fail($sformatf("out_phase %b differs from in_phase %b", out_phase, phase));
            if (phase && cycle - last_phase_high < 4)
                fail($sformatf("in_phase high again %0d cycles after the last time",
                               cycle - last_phase_high));
            if (!(cycle >= reset_first && cycle <= reset_first + 4)
                    && phase !== expected_phase(cycle))
                fail($sformatf("in_phase is %b in the cycle after edge %0d, reset A=%0d S=%0d",
                               phase, cycle, reset_first, reset_last));
            if (cycle >= reset_first + 5 && (!released || cycle <= reset_last + 12) && valid)
                fail("out_valid high during reset");
            if (phase)
                last_phase_high = cycle;
        end

        // output words, sampled in the main cycle before each clk_qtr edge
        if (phase_mode)
            monitor_point = released && phase;
        else
            monitor_point = released && cycle >= reset_last + 12
                            && ((cycle - reset_last - 12) % 4) == 0;
        if (monitor_point && cycle >= checks_from) begin
            if (last && !valid)
                fail("out_last without out_valid");
            if (valid) begin
                if ($isunknown(data))
                    fail($sformatf("word %0d has unknown bits", word_index));
                if (word_index >= expected_words)
                    fail($sformatf("unexpected word %0d: got %h last %b", word_index, data, last));
                else if (expected[word_index][65] ? last !== expected[word_index][64]
                                                   : {last, data} !== expected[word_index][64:0])
                    fail($sformatf("word %0d: expected %h last %b, got %h last %b", word_index,
                                   expected[word_index][63:0], expected[word_index][64],
                                   data, last));
                word_index++;
            end
        end

        // partition reset
        if (part_reset_left > 0) begin
            part_reset_left--;
            if (part_reset_left == 0)
                part_cut_n = 1'b1;
        end

        // reset sequence
        if (reset_low && cycle == reset_first + reset_length - 1) begin
            rst_n = 1'b1;
            reset_low = 1'b0;
            released = 1'b1;
            reset_last = cycle;
        end else if (reset_pending && reset_delay > 0) begin
            reset_delay--;
            if (reset_delay == 0)
                assert_reset();
        end

        // bus
        if (phase_mode)
            drive_point = released && previous_phase && !reset_pending;
        else
            drive_point = counted_drive_point(cycle) && !reset_pending;
        previous_phase = phase;
        if (drive_point && !stimulus_done) begin
            next_beat();
            if (reset_pending && reset_delay == 0)
                assert_reset();
        end else if (drive_point) begin
            drive_idle();
        end

        // end of run
        if (stimulus_done && word_index >= expected_words) begin
            tail_left--;
            if (tail_left == 0) begin
                report_figure();
                finish_run();
            end
        end
    endtask

    task automatic report_figure();
        longint whole;

        if (!measure_figure)
            return;
        close_measured_pulse();
        if (measured_samples == 0) begin
            fail("no sample beats to measure");
            return;
        end
        // cycles per snapshot inside pulses, where the bus carries only samples
        if ((measured_cycles * 16) % measured_samples == 0)
            $display("FIGURE snapshot_cycles %0d", (measured_cycles * 16) / measured_samples);
        else
            $display("FIGURE snapshot_cycles %0.3f",
                     real'(measured_cycles * 16) / real'(measured_samples));
        whole = longint'(span_last - span_first + 4);
        $display("snapshot cycles over the whole span, with header and end beats: %0.3f",
                 real'(whole * 16) / real'(measured_samples));
    endtask

    initial begin
        load();
        reset_last = first_reset;
        checks_from = reset_first + 5;
        reset_low = 1'b1;
        reset_length = first_reset;
        forever begin
            @(posedge clk_main);
            cycle++;
            #(DRIVE_DELAY_NS);
            step();
        end
    end

endmodule
