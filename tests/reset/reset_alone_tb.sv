// Partition testbench for each reset alone, run by scripts/reset_alone.py
`timescale 1ns/1ps

module reset_alone_tb;

    localparam real PERIOD_NS = 8.6956;
    localparam real DRIVE_DELAY_NS = 1.0;
    localparam int PROGRAM_DEPTH = 512;
    localparam int SAMPLE_DEPTH = 8192;
    localparam int EXPECTED_DEPTH = 256;
    localparam int MAX_REPORTS = 8;
    localparam int GATE_SAMPLES = 128;
    localparam int GAP_HALF_CYCLES = 4;
    localparam int DRAIN_HALF_CYCLES = 2000;
    localparam int TAIL_HALF_CYCLES = 300;
    localparam int EDGE_LIMIT = 20000;

    localparam int KIND_MAIN = 0;
    localparam int KIND_HALF = 1;
    localparam int ALIGN_EDGE = 0;
    localparam int ALIGN_MIDDLE = 1;
    localparam int MODE_ABORT = 0;
    localparam int MODE_HOLD = 1;
    localparam int MODE_CONTINUE = 2;

    // Partition ports
    logic        clk_main = 1'b0;
    logic        clk_half = 1'b0;
    logic        rst_main_n = 1'b0;
    logic        rst_half_n = 1'b0;
    logic        half_phase = 1'b0;
    logic        bcast_valid = 1'b0;
    logic [23:0] bcast_sample = '0;
    logic [4:0]  bcast_stream = '0;
    logic        bcast_start = 1'b0;
    logic        bcast_first = 1'b0;
    logic        bcast_last = 1'b0;
    logic [2:0]  bcast_set = '0;
    logic [7:0]  bcast_gates = '0;
    logic        cfg_valid = 1'b0;
    logic        cfg_target = 1'b0;
    logic [8:0]  cfg_addr = '0;
    logic [47:0] cfg_data = '0;
    logic        rec_req = 1'b1;
    logic        rec_valid;
    logic        rec_last;
    logic [63:0] rec_data;
    logic [1:0]  scan_out;

    beam_part dut (
        .clk_main     (clk_main),
        .clk_half     (clk_half),
        .rst_main_n   (rst_main_n),
        .rst_half_n   (rst_half_n),
        .half_phase   (half_phase),
        .bcast_valid  (bcast_valid),
        .bcast_sample (bcast_sample),
        .bcast_stream (bcast_stream),
        .bcast_start  (bcast_start),
        .bcast_first  (bcast_first),
        .bcast_last   (bcast_last),
        .bcast_set    (bcast_set),
        .bcast_gates  (bcast_gates),
        .cfg_valid    (cfg_valid),
        .cfg_target   (cfg_target),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .rec_req      (rec_req),
        .rec_valid    (rec_valid),
        .rec_last     (rec_last),
        .rec_data     (rec_data),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (2'b00),
        .scan_out     (scan_out)
    );

    // Clocks
    // Both clocks rise in one statement group, as the top's gates make them,
    // so every flop of either domain samples the values from before the edge.
    // Main edges are counted from 1, and the even ones are clk_half edges.
    int main_edge = 0;

    initial forever begin
        #(PERIOD_NS / 2.0);
        main_edge++;
        clk_main = 1'b1;
        if (main_edge % 2 == 0)
            clk_half = 1'b1;
        #(PERIOD_NS / 2.0);
        clk_main = 1'b0;
        clk_half = 1'b0;
    end

    // half_phase is high in the main cycle that ends with a clk_half edge
    always @(posedge clk_main) begin
        #(DRIVE_DELAY_NS);
        half_phase = main_edge % 2 == 1;
    end

    function automatic bit is_half_edge(input int edge_index);
        return edge_index % 2 == 0;
    endfunction

    function automatic string edge_kind(input int edge_index);
        return is_half_edge(edge_index) ? "clk_half edge" : "middle edge";
    endfunction

    task automatic next_half();
        @(posedge clk_half);
        #(DRIVE_DELAY_NS);
    endtask

    // Returns just after the given main edge, or at once if that is past
    task automatic wait_after(input int edge_index);
        while (main_edge < edge_index) begin
            @(posedge clk_main);
            #(DRIVE_DELAY_NS);
        end
    endtask

    // Failures
    string run_name = "";
    int    errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= MAX_REPORTS)
            $display("MISS main edge %0d: %s", main_edge, message);
    endtask

    task automatic verdict();
        if (errors == 0)
            $display("RESET PASS %s", run_name);
        else
            $display("RESET FAIL %s: %0d errors", run_name, errors);
        $finish;
    endtask

    initial begin
        wait (main_edge >= EDGE_LIMIT);
        fail("the run did not finish in time");
        verdict();
    end

    // Run files
    string       op_name [PROGRAM_DEPTH];
    int          op_argument [PROGRAM_DEPTH][6];
    logic [47:0] op_data [PROGRAM_DEPTH];
    int          op_count = 0;

    logic [23:0] samples [SAMPLE_DEPTH];

    string       expected_label [EXPECTED_DEPTH];
    int          expected_dwell [EXPECTED_DEPTH];
    int          expected_gate [EXPECTED_DEPTH];
    int          expected_word [EXPECTED_DEPTH];
    logic        expected_last [EXPECTED_DEPTH];
    logic [63:0] expected_data [EXPECTED_DEPTH];
    bit          expected_exact [EXPECTED_DEPTH];
    int          expected_count = 0;

    task automatic load(input string folder);
        int          handle;
        int          fields;
        string       name;
        int          value [6];
        logic [63:0] data;

        handle = $fopen({folder, "/program.txt"}, "r");
        if (handle == 0) begin
            $display("RESET FAIL %s: %s/program.txt is missing", run_name, folder);
            $finish;
        end
        while (!$feof(handle) && op_count < PROGRAM_DEPTH) begin
            fields = $fscanf(handle, "%s %d %d %d %d %d %d %h\n", name, value[0], value[1], value[2], value[3],
                             value[4], value[5], data);
            if (fields != 8) begin
                $display("RESET FAIL %s: program line %0d does not parse", run_name, op_count + 1);
                $finish;
            end
            op_name[op_count] = name;
            for (int i = 0; i < 6; i++)
                op_argument[op_count][i] = value[i];
            op_data[op_count] = data[47:0];
            op_count++;
        end
        $fclose(handle);
        if (op_count == 0 || op_name[op_count - 1] != "end") begin
            $display("RESET FAIL %s: the program has no end", run_name);
            $finish;
        end

        handle = $fopen({folder, "/expected.txt"}, "r");
        if (handle == 0) begin
            $display("RESET FAIL %s: %s/expected.txt is missing", run_name, folder);
            $finish;
        end
        while (!$feof(handle) && expected_count < EXPECTED_DEPTH) begin
            fields = $fscanf(handle, "%s %d %d %d %d %h\n", name, value[0], value[1], value[2], value[3], data);
            if (fields != 6) begin
                $display("RESET FAIL %s: expected line %0d does not parse", run_name, expected_count + 1);
                $finish;
            end
            expected_label[expected_count] = name;
            expected_dwell[expected_count] = value[0];
            expected_gate[expected_count] = value[1];
            expected_word[expected_count] = value[2];
            expected_last[expected_count] = value[3][0];
            expected_data[expected_count] = data;
            expected_exact[expected_count] = 1'b1;
            expected_count++;
        end
        $fclose(handle);

        for (int i = 0; i < SAMPLE_DEPTH; i++)
            samples[i] = 'x;
        $readmemh({folder, "/samples.hex"}, samples);
    endtask

    // Record port
    // The bench reads like the top's merge, with rec_req always high. A word
    // counts as taken at a clk_half edge that samples rec_valid, rec_req and
    // rst_half_n high, because rec_req is ignored while rst_half_n is low.
    int  pointer = 0;
    int  words_taken = 0;
    int  words_in_main_reset = 0;
    int  last_take_edge = 0;
    bit  monitor_on = 1'b0;
    bit  half_reset_sampled = 1'b0;
    bit  skip_on_half_reset = 1'b0;
    int  skip_dwell = -1;

    task automatic take_word();
        string where;

        if (pointer >= expected_count) begin
            fail($sformatf("word %016h taken after the last expected word", rec_data));
            return;
        end
        where = $sformatf("dwell %s gate %0d word %0d", expected_label[pointer], expected_gate[pointer],
                          expected_word[pointer]);
        if (rec_last !== expected_last[pointer])
            fail($sformatf("%s: rec_last %b, expected %b", where, rec_last, expected_last[pointer]));
        if (expected_exact[pointer] && rec_data !== expected_data[pointer])
            fail($sformatf("%s: rec_data %016h, expected %016h", where, rec_data, expected_data[pointer]));
        if (!expected_exact[pointer] && $isunknown(rec_data))
            fail($sformatf("%s: rec_data unknown", where));
        pointer++;
        words_taken++;
        last_take_edge = main_edge;
        if (!rst_main_n)
            words_in_main_reset++;
    endtask

    always @(posedge clk_half) begin
        if (monitor_on) begin
            if (rec_valid !== 1'b0 && rec_valid !== 1'b1)
                fail("rec_valid unknown");
            else if (half_reset_sampled && rec_valid)
                fail("rec_valid high after a clk_half edge that sampled rst_half_n low");
            if (rst_half_n && rec_valid === 1'b1 && rec_req)
                take_word();
            if (!rst_half_n && skip_on_half_reset) begin
                // The rest of the cut dwell's records are lost
                while (pointer < expected_count && expected_dwell[pointer] == skip_dwell)
                    pointer++;
                skip_on_half_reset = 1'b0;
            end
        end
        half_reset_sampled = !rst_half_n;
        monitor_on = 1'b1;
    end

    // Gates that met a lone rst_main_n
    // A sample whose half cycle on the bus begins at main edge B is read and
    // steered at edges B-2 to B+4, so a low rst_main_n at any of them leaves
    // its gate's sums undefined, and only that gate's framing is checked.
    // Every other gate of the cut pulse is checked exactly.
    localparam int MET_BEFORE = 2;
    localparam int MET_AFTER = 4;

    bit main_low [EDGE_LIMIT + 8];
    int bus_dwell [EDGE_LIMIT + 8];
    int bus_gate [EDGE_LIMIT + 8];

    initial
        for (int i = 0; i < EDGE_LIMIT + 8; i++)
            bus_gate[i] = -1;

    always @(posedge clk_main) begin
        int start;
        bit met;

        main_low[main_edge] = !rst_main_n;
        start = main_edge - MET_AFTER;
        if (start >= 0 && bus_gate[start] >= 0) begin
            met = 1'b0;
            for (int e = start - MET_BEFORE; e <= main_edge; e++)
                if (e >= 0 && main_low[e])
                    met = 1'b1;
            if (met)
                for (int i = 0; i < expected_count; i++)
                    if (expected_dwell[i] == bus_dwell[start] && expected_gate[i] == bus_gate[start]
                        && expected_exact[i]) begin
                        if (expected_word[i] == 0)
                            $display("dwell %s gate %0d met rst_main_n, so only its framing is checked",
                                     expected_label[i], expected_gate[i]);
                        expected_exact[i] = 1'b0;
                    end
        end
    end

    // Configuration port, one write per half cycle
    task automatic drive_write(input int target, input int address, input logic [47:0] data);
        cfg_valid = 1'b1;
        cfg_target = target[0];
        cfg_addr = address[8:0];
        cfg_data = data;
    endtask

    task automatic clear_write();
        cfg_valid = 1'b0;
        cfg_target = 1'b0;
        cfg_addr = '0;
        cfg_data = '0;
    endtask

    // Reset cut, armed for the next pulse
    bit          cut_armed = 1'b0;
    int          cut_kind;
    int          cut_align;
    int          cut_mode;
    int          cut_trigger;
    int          cut_length;
    bit          cut_blip;
    int          during_count = 0;
    int          during_target [4];
    int          during_address [4];
    logic [47:0] during_data [4];
    bit          after_write = 1'b0;
    int          after_target;
    int          after_address;
    logic [47:0] after_data;

    int  cut_resume_edge = 0;
    bit  cut_done = 1'b1;
    int  pulse_index = -1;
    int  pulse_dwell = -1;
    int  pulse_end_edge = 0;
    bit  pulse_running = 1'b0;

    task automatic drive_reset(input int kind, input logic value);
        if (kind == KIND_MAIN)
            rst_main_n = value;
        else
            rst_half_n = value;
    endtask

    task automatic run_cut(input int kind, input int align, input int mode, input int trigger, input int length,
                           input bit blip);
        string reset_name;
        int    first_low;
        int    last_low;
        int    write_edge;
        int    cut_index;
        int    cut_gate;
        int    gate_offset;

        reset_name = kind == KIND_MAIN ? "rst_main_n" : "rst_half_n";
        wait (words_taken >= trigger);
        #(DRIVE_DELAY_NS);

        // The first low sample lands on the edge kind the run asks for
        if (is_half_edge(main_edge + 1) != (align == ALIGN_EDGE)) begin
            @(posedge clk_main);
            #(DRIVE_DELAY_NS);
        end
        drive_reset(kind, 1'b0);
        first_low = main_edge + 1;

        // The reset must meet a record partly read and a pulse in the middle of a gate
        #(DRIVE_DELAY_NS / 10.0);
        cut_index = pulse_index;
        gate_offset = cut_index % GATE_SAMPLES;
        if (rec_valid !== 1'b1 || pointer >= expected_count || expected_word[pointer] == 0)
            fail("the reset came with no record partly read");
        if (!pulse_running || cut_index < 0 || gate_offset < 16 || gate_offset > GATE_SAMPLES - 16)
            fail("the reset came outside the middle of a gate");
        cut_gate = cut_index / GATE_SAMPLES;
        $display("%s low from main edge %0d (%s), at sample %0d of the pulse (gate %0d), with word %0d of a record next",
                 reset_name, first_low, edge_kind(first_low), cut_index, cut_gate, expected_word[pointer]);

        if (kind == KIND_HALF) begin
            skip_on_half_reset = 1'b1;
            skip_dwell = pulse_dwell;
        end

        if (mode != MODE_HOLD) begin
            last_low = first_low + length - 1;
            if (is_half_edge(last_low) != (align == ALIGN_EDGE))
                last_low++;
            cut_resume_edge = is_half_edge(last_low) ? last_low : last_low - 1;
        end

        // Writes inside the reset, each in a half cycle whose two main edges sample it low
        write_edge = is_half_edge(first_low) ? first_low : first_low + 1;
        if (mode != MODE_HOLD && write_edge + 2 * during_count > last_low)
            fail("the reset is too short for its writes");
        for (int i = 0; i < during_count; i++) begin
            wait_after(write_edge + 2 * i);
            drive_write(during_target[i], during_address[i], during_data[i]);
            wait_after(write_edge + 2 * i + 2);
            clear_write();
        end

        // A held reset ends a few half cycles after the pulse's last sample
        if (mode == MODE_HOLD) begin
            wait (pulse_end_edge > 0);
            last_low = pulse_end_edge + 2 * GAP_HALF_CYCLES;
            if (is_half_edge(last_low) != (align == ALIGN_EDGE))
                last_low++;
            if (last_low <= main_edge)
                fail("the pulse ended before the reset's writes");
            cut_resume_edge = is_half_edge(last_low) ? last_low : last_low - 1;
        end

        // The access in the first cycle after the reset ends, taken at the
        // first clk_half edge out of reset. With the last low sample on a
        // middle edge, it is driven while the reset is still low.
        wait_after(cut_resume_edge);
        if (after_write)
            drive_write(after_target, after_address, after_data);
        wait_after(last_low);
        drive_reset(kind, 1'b1);

        // rst_half_n low alone at the next main edge, which the clk_half
        // domain never samples, so it must reset nothing
        if (blip) begin
            if (is_half_edge(last_low + 1))
                fail("the rst_half_n blip would fall on a clk_half edge");
            rst_half_n = 1'b0;
            wait_after(last_low + 1);
            rst_half_n = 1'b1;
            $display("rst_half_n low at main edge %0d (%s) only", last_low + 1, edge_kind(last_low + 1));
        end
        wait_after(cut_resume_edge + 2);
        if (after_write)
            clear_write();
        $display("%s last low at main edge %0d (%s), first clk_half edge out of reset %0d",
                 reset_name, last_low, edge_kind(last_low), cut_resume_edge + 2);
        if (kind == KIND_MAIN) begin
            $display("words taken while rst_main_n was low: %0d", words_in_main_reset);
            if (words_in_main_reset == 0)
                fail("no word was taken while rst_main_n was low");
        end
        if (mode == MODE_CONTINUE && !pulse_running)
            fail("the pulse ended before the reset did");
        cut_done = 1'b1;
    endtask

    // Pulse: bcast_start, one empty half cycle, then one sample per half cycle
    task automatic run_pulse(input int first, input int last, input int steering_set, input int gates,
                             input int base, input int dwell);
        bit cut;
        int mode;

        cut = cut_armed;
        mode = cut_mode;
        if (cut) begin
            cut_armed = 1'b0;
            cut_done = 1'b0;
            cut_resume_edge = 0;
            pulse_end_edge = 0;
            fork
                run_cut(cut_kind, cut_align, cut_mode, cut_trigger, cut_length, cut_blip);
            join_none
        end

        pulse_dwell = dwell;
        bcast_start = 1'b1;
        bcast_first = first[0];
        bcast_last = last[0];
        bcast_set = steering_set[2:0];
        bcast_gates = gates[7:0];
        next_half();
        bcast_start = 1'b0;
        bcast_first = 1'b0;
        bcast_last = 1'b0;
        bcast_set = '0;
        bcast_gates = '0;
        next_half();

        pulse_running = 1'b1;
        for (int i = 0; i < GATE_SAMPLES * gates; i++) begin
            if (cut && mode == MODE_ABORT && cut_resume_edge == main_edge)
                break;
            pulse_index = i;
            bus_dwell[main_edge] = dwell;
            bus_gate[main_edge] = i / GATE_SAMPLES;
            bcast_valid = 1'b1;
            bcast_sample = samples[base + i];
            bcast_stream = i % 32;
            next_half();
        end
        bcast_valid = 1'b0;
        bcast_sample = '0;
        bcast_stream = '0;
        pulse_index = -1;
        pulse_running = 1'b0;
        pulse_end_edge = main_edge;

        if (cut && mode == MODE_HOLD) begin
            wait (cut_resume_edge > 0);
            while (main_edge < cut_resume_edge)
                next_half();
        end
    endtask

    // Program
    initial begin
        string folder;
        int    watchdog;

        if (!$value$plusargs("run=%s", run_name) || !$value$plusargs("folder=%s", folder)) begin
            $display("RESET FAIL: +run= and +folder= are needed");
            $finish;
        end
        load(folder);
        $display("run %s: %0d program steps, %0d words expected", run_name, op_count, expected_count);

        for (int step = 0; step < op_count; step++) begin
            string name;

            name = op_name[step];
            if (name == "reset") begin
                // Both resets together, released in the top's order: main on
                // a clk_half edge, half one main edge later
                wait_after(op_argument[step][0]);
                if (!is_half_edge(main_edge)) begin
                    @(posedge clk_main);
                    #(DRIVE_DELAY_NS);
                end
                rst_main_n = 1'b1;
                @(posedge clk_main);
                #(DRIVE_DELAY_NS);
                rst_half_n = 1'b1;
                next_half();
            end else if (name == "idle") begin
                repeat (op_argument[step][0])
                    next_half();
            end else if (name == "write") begin
                drive_write(op_argument[step][0], op_argument[step][1], op_data[step]);
                next_half();
                clear_write();
            end else if (name == "cut") begin
                cut_armed = 1'b1;
                cut_kind = op_argument[step][0];
                cut_align = op_argument[step][1];
                cut_mode = op_argument[step][2];
                cut_trigger = op_argument[step][3];
                cut_length = op_argument[step][4];
                cut_blip = op_argument[step][5] != 0;
                during_count = 0;
                after_write = 1'b0;
            end else if (name == "during" && during_count < 4) begin
                during_target[during_count] = op_argument[step][0];
                during_address[during_count] = op_argument[step][1];
                during_data[during_count] = op_data[step];
                during_count++;
            end else if (name == "after" && !after_write) begin
                after_write = 1'b1;
                after_target = op_argument[step][0];
                after_address = op_argument[step][1];
                after_data = op_data[step];
            end else if (name == "pulse") begin
                run_pulse(op_argument[step][0], op_argument[step][1], op_argument[step][2],
                          op_argument[step][3], op_argument[step][4], op_argument[step][5]);
            end else if (name == "end") begin
                break;
            end else begin
                $display("RESET FAIL %s: step %0d (%s) is not understood", run_name, step + 1, name);
                $finish;
            end
        end

        // Drain, then no word may follow
        watchdog = 0;
        while ((pointer < expected_count || !cut_done) && watchdog < DRAIN_HALF_CYCLES) begin
            next_half();
            watchdog++;
        end
        if (!cut_done)
            fail("the reset never ended");
        if (pointer < expected_count)
            fail($sformatf("%0d of %0d expected words never came (next: dwell %s gate %0d word %0d)",
                           expected_count - pointer, expected_count, expected_label[pointer],
                           expected_gate[pointer], expected_word[pointer]));
        repeat (TAIL_HALF_CYCLES)
            next_half();
        $display("%0d words taken, the last at main edge %0d", words_taken, last_take_edge);
        verdict();
    end

endmodule
