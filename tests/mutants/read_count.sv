// Mutant: bit 10 of the weight read counter inverted at the register output
`default_nettype none

module proof (
    input wire       rst_n,
    input wire       start,
    input wire       first,
    input wire       last,
    input wire [2:0] set,
    input wire [7:0] gates
);
    `include "partition_clocks.vh"
    `include "copies.vh"
    `include "reset_idle.vh"

    assign clk_main = main_clock;
    assign clk_half = half_clock;
    assign half_phase = phase_half;
    assign rst_main_n = reset_main_n;
    assign rst_half_n = reset_half_n;

    // Header bus from the top's broadcast registers
    reg       start_q;
    reg       first_q;
    reg       last_q;
    reg [2:0] set_q;
    reg [7:0] gates_q;

    always @(posedge clk_half) begin
        start_q <= start;
        first_q <= first;
        last_q <= last;
        set_q <= set;
        gates_q <= gates;
    end

    assign bcast_start = start_q;
    assign bcast_first = first_q;
    assign bcast_last = last_q;
    assign bcast_set = set_q;
    assign bcast_gates = gates_q;

    // The stored count differs from the true one in bit 10 after every odd
    // count, and read_done compares only odd counts
    always @* begin
        assert (orig_weight_read == mutant_weight_read);
        assert (orig_weight_address == mutant_weight_address);
        assert (orig_lane_accumulate == mutant_lane_accumulate);
        assert (orig_lane_odd == mutant_lane_odd);
        assert (orig_lane_first == mutant_lane_first);
        assert (orig_capture == mutant_capture);
        assert (orig_capture_v == mutant_capture_v);
        assert (orig_capture_first == mutant_capture_first);
        assert (orig_capture_last == mutant_capture_last);
        assert (orig_capture_tag == mutant_capture_tag);
        assert (orig_pulse_end == mutant_pulse_end);
        assert (orig_state == mutant_state);
    end

    // Out of a pulse the count is not read, and the first edge out of reset
    // may leave it at any value until the next start clears it
    always @* begin
        if (orig_probe_running) begin
            assert (mutant_probe_read_count_stored
                    == (orig_probe_read_count ^ {3'b000, orig_probe_read_count[0], 10'h000}));
        end
    end
endmodule
