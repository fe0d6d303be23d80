// Clock division and reset sequencing. clk_half and clk_qtr are gated copies
// of the root clock, let through on every second and every fourth edge by a
// two-bit phase counter. A low rst_n holds the three domain resets low, opens
// every gate so each domain keeps seeing edges while in reset, and restarts
// the division at E0, nine edges after the last low sample.

module dbf_clocks (
    input  logic clk_main,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic rst_n,
    output logic clk_main_gated,
    output logic clk_half,
    output logic clk_qtr,
    output logic rst_main_n,
    output logic rst_half_n,
    output logic rst_qtr_n,
    output logic half_phase,
    output logic in_phase,
    output logic out_phase
);

    logic root_clock;
    logic half_enable;
    logic qtr_enable;

    // Root clock and gates
    clock_mux u_mux (
        .clk_functional (clk_main),
        .clk_test       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (root_clock)
    );

    clock_gate u_gate_main (
        .clk         (root_clock),
        .enable      (1'b1),
        .test_enable (test_mode),
        .gated_clock (clk_main_gated)
    );

    clock_gate u_gate_half (
        .clk         (root_clock),
        .enable      (half_enable),
        .test_enable (test_mode),
        .gated_clock (clk_half)
    );

    clock_gate u_gate_qtr (
        .clk         (root_clock),
        .enable      (qtr_enable),
        .test_enable (test_mode),
        .gated_clock (clk_qtr)
    );

    // Reset sequencer
    logic       rst_sample;
    logic [2:0] entry_delay;
    logic [2:0] release_count;
    logic       phase_held;
    logic [1:0] phase;
    logic       force_edges;
    logic [1:0] phase_next;

    // Every edge from A+5 to S+9 passes all three gates, with A and S the
    // first and last edges that see rst_n low. entry_delay marks the start and
    // release_count the end. Both load constants while rst_n is low, so a
    // four-state simulation that starts in reset settles here.
    assign force_edges = entry_delay[2] | (phase_held & (release_count != 3'd0));
    assign phase_next = force_edges ? 2'd3 : phase + 2'd1;

    always_ff @(posedge clk_main_gated) begin
        rst_sample <= rst_n;
        entry_delay <= {entry_delay[1:0], ~rst_sample};
        if (!rst_sample) begin
            release_count <= 3'd7;
        end else if (release_count != 3'd0) begin
            release_count <= release_count - 3'd1;
        end
        phase_held <= force_edges;
        phase <= phase_next;
    end

    // Domain resets
    always_ff @(posedge clk_main_gated) begin
        rst_main_n <= rst_sample & (release_count == 3'd0);
        rst_half_n <= rst_sample & rst_main_n;
        rst_qtr_n <= rst_sample & rst_main_n & (rst_qtr_n | (phase == 2'd2));
    end

    // Gate enables and phase outputs
    // in_phase and out_phase have the same input, so synthesis merges their
    // registers into one, and the east pin is reached through buffers.
    logic in_phase_q;
    logic out_phase_q;

    always_ff @(posedge clk_main_gated) begin
        half_enable <= phase_next[0];
        qtr_enable <= &phase_next;
        half_phase <= phase_next[0];
        in_phase_q <= (&phase_next) & ~force_edges;
        out_phase_q <= (&phase_next) & ~force_edges;
    end

    assign in_phase = in_phase_q;
    assign out_phase = out_phase_q;

endmodule
