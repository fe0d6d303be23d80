// Pulse sequencer. On bcast_start we copy the header and run two counters
// over the pulse's 128 x G samples. The clk_main counter addresses the weight
// store one main cycle ahead of each sample and steers the lane accumulators.
// The clk_half counter tags every gate and tells the averager when the H or V
// sums of a snapshot are complete in the lanes.

module bp_control (
    input  logic        clk_main,
    input  logic        clk_half,
    input  logic        rst_main_n,
    input  logic        rst_half_n,
    input  logic        half_phase,
    input  logic        bcast_start,
    input  logic        bcast_first,
    input  logic        bcast_last,
    input  logic [2:0]  bcast_set,
    input  logic [7:0]  bcast_gates,
    output logic        weight_read,
    output logic [8:0]  weight_address,
    output logic        lane_accumulate,
    output logic        lane_odd,
    output logic        lane_first,
    output logic        capture,
    output logic        capture_v,
    output logic        capture_first,
    output logic        capture_last,
    output logic [12:0] capture_tag,
    output logic        pulse_end
);

    // Header on clk_main, taken in the middle of the start half cycle
    logic       start_main;
    logic [2:0] set_main;
    logic [6:0] gates_main;

    // clk_half state that the weight reads also follow
    logic        start_half;
    logic        active;
    logic [13:0] sample_count;

    // Both resets are judged at the clk_half edge that ends the start's half
    // cycle, as in the clk_half part below, so a start is taken by both or none
    always_ff @(posedge clk_main) begin
        start_main <= bcast_start && !half_phase;
    end

    always_ff @(posedge clk_main) begin
        if (bcast_start && !half_phase) begin
            set_main <= bcast_set;
            gates_main <= bcast_gates[6:0];
        end
    end

    // Weight read counter, two reads (even and odd beam) per sample
    logic        running;
    logic        phase;
    logic [13:0] read_count;
    logic        read_done;

    assign read_done = phase && read_count == {gates_main - 7'd1, 7'h7f};

    // A lone rst_main_n that ends inside a pulse must not stop the reads for
    // the rest of it, since the clk_half counter below runs on. At the first
    // edge out of reset we pick up the read count that the clk_half sample
    // count gives, so that only the gates whose samples met the reset lose
    // their sums. rst_half_n is judged only at a clk_half edge (half_phase
    // high), as the clk_half part below judges it, because a rst_half_n that
    // is low only on a middle edge resets nothing.
    logic        main_reset_seen;
    logic [14:0] resume_count;
    logic [14:0] resume_last;
    logic        resume;

    always_ff @(posedge clk_main) begin
        main_reset_seen <= !rst_main_n;
    end

    assign resume_count = (start_half ? 15'd0 : {1'b0, sample_count} + 15'd1) + {14'd0, half_phase};
    assign resume_last = {1'b0, gates_main - 7'd1, 7'h7f};
    assign resume = (rst_half_n || !half_phase) && (start_half || active) && resume_count <= resume_last;

    always_ff @(posedge clk_main) begin
        if (!rst_main_n) begin
            running <= 1'b0;
            phase <= 1'b0;
            read_count <= '0;
        end else if (start_main && rst_half_n) begin
            running <= 1'b1;
            phase <= 1'b0;
            read_count <= '0;
        end else if (main_reset_seen) begin
            running <= resume;
            phase <= !half_phase;
            read_count <= resume_count[13:0];
        end else if (running) begin
            phase <= !phase;
            if (phase) begin
                read_count <= read_count + 14'd1;
            end
            if (read_done) begin
                running <= 1'b0;
            end
        end
    end

    assign weight_read = running;
    assign weight_address = {set_main, read_count[4:0], phase};

    // Lane steering, delayed from the read to the lane's third stage
    // (address, macro, weight, product, complex product)
    logic [4:0] steer_valid;
    logic [4:0] steer_odd;
    logic [4:0] steer_first;

    always_ff @(posedge clk_main) begin
        if (!rst_main_n) begin
            steer_valid <= '0;
        end else begin
            steer_valid <= {steer_valid[3:0], running};
        end
    end

    always_ff @(posedge clk_main) begin
        steer_odd <= {steer_odd[3:0], phase};
        steer_first <= {steer_first[3:0], read_count[3:0] == 4'd0};
    end

    assign lane_accumulate = steer_valid[4];
    assign lane_odd = steer_odd[4];
    assign lane_first = steer_first[4];

    // Header on clk_half
    logic       pulse_first;
    logic       pulse_last;
    logic [2:0] pulse_set;
    logic [6:0] pulse_gates;

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            start_half <= 1'b0;
        end else begin
            start_half <= bcast_start;
        end
    end

    always_ff @(posedge clk_half) begin
        if (bcast_start) begin
            pulse_first <= bcast_first;
            pulse_last <= bcast_last;
            pulse_set <= bcast_set;
            pulse_gates <= bcast_gates[6:0];
        end
    end

    // Sample counter, equal to the index of the sample on the broadcast bus
    logic [6:0]  gate;
    logic [1:0]  snapshot;
    logic [4:0]  stream;
    logic        last_gate;
    logic        last_sample;

    assign gate = sample_count[13:7];
    assign snapshot = sample_count[6:5];
    assign stream = sample_count[4:0];
    assign last_gate = gate == pulse_gates - 7'd1;
    assign last_sample = last_gate && snapshot == 2'd3 && stream == 5'd31;

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            active <= 1'b0;
            sample_count <= '0;
        end else if (start_half) begin
            active <= 1'b1;
            sample_count <= '0;
        end else if (active) begin
            sample_count <= sample_count + 14'd1;
            if (last_sample) begin
                active <= 1'b0;
            end
        end
    end

    // Capture strobes, two half cycles after stream 15 or 31 is on the bus
    // so that they line up with the complete odd-beam accumulator
    logic        strobe;
    logic        strobe_v;
    logic        strobe_first;
    logic        strobe_last;
    logic [12:0] strobe_tag;

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            strobe <= 1'b0;
            capture <= 1'b0;
            pulse_end <= 1'b0;
        end else begin
            strobe <= active && stream[3:0] == 4'd15;
            capture <= strobe;
            pulse_end <= active && last_sample;
        end
    end

    always_ff @(posedge clk_half) begin
        strobe_v <= stream[4];
        strobe_first <= snapshot == 2'd0;
        strobe_last <= snapshot == 2'd3;
        strobe_tag <= {pulse_set, gate, pulse_first, pulse_last, last_gate};
        capture_v <= strobe_v;
        capture_first <= strobe_first;
        capture_last <= strobe_last;
        capture_tag <= strobe_tag;
    end

endmodule
