// Range averager. A clk_half register takes the lane accumulators in the
// half cycle in which the H (or V) sums of a snapshot are complete, and the
// next edge adds them into the gate's H (or V) sums, restarting on snapshot 0.
// After V of snapshot 3 the sums are rounded to 16 bits into the result
// registers with the gate's tag, where they stay while the gate is corrected.

module bp_averager #(
    parameter int LANES = 1
) (
    input  logic                     clk_half,
    input  logic                     rst_half_n,
    input  logic                     scan_en,
    input  logic                     capture,
    input  logic                     capture_v,
    input  logic                     capture_first,
    input  logic                     capture_last,
    input  logic [12:0]              capture_tag,
    input  logic [LANES-1:0][57:0]   lane_even,
    input  logic [LANES-1:0][57:0]   lane_odd,
    output logic [2*LANES-1:0][31:0] result_h,
    output logic [2*LANES-1:0][31:0] result_v,
    output logic [12:0]              result_tag,
    output logic                     result_ready
);

    localparam int BEAMS = 2 * LANES;

    function automatic logic [15:0] quantize(input logic signed [30:0] sum);
        logic signed [31:0] rounded;
        logic signed [16:0] shifted;
        rounded = sum + 32'sd16384;
        shifted = rounded[31:15];
        if (shifted > 17'sd32767) begin
            return 16'h7fff;
        end
        if (shifted < -17'sd32768) begin
            return 16'h8000;
        end
        return shifted[15:0];
    endfunction

    // Accumulator capture
    logic capture_clock;

    clock_gate u_capture_gate (
        .clk         (clk_half),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clock (capture_clock)
    );

    // Add and result control
    logic        add_valid;
    logic        add_v;
    logic        add_first;
    logic        add_last;
    logic [12:0] add_tag;
    logic        load_result;
    logic [12:0] load_tag;

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            add_valid <= 1'b0;
            load_result <= 1'b0;
            result_ready <= 1'b0;
        end else begin
            add_valid <= capture;
            load_result <= add_valid && add_v && add_last;
            result_ready <= load_result;
        end
    end

    always_ff @(posedge clk_half) begin
        add_v <= capture_v;
        add_first <= capture_first;
        add_last <= capture_last;
        add_tag <= capture_tag;
        load_tag <= add_tag;
    end

    // Gate sums and results
    logic sum_h_clock;
    logic sum_v_clock;
    logic result_clock;

    clock_gate u_sum_h_gate (
        .clk         (clk_half),
        .enable      (add_valid && !add_v),
        .test_enable (scan_en),
        .gated_clock (sum_h_clock)
    );

    clock_gate u_sum_v_gate (
        .clk         (clk_half),
        .enable      (add_valid && add_v),
        .test_enable (scan_en),
        .gated_clock (sum_v_clock)
    );

    clock_gate u_result_gate (
        .clk         (clk_half),
        .enable      (load_result),
        .test_enable (scan_en),
        .gated_clock (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_tag <= load_tag;
    end

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
        logic [57:0]        captured;
        logic signed [28:0] value_re;
        logic signed [28:0] value_im;
        logic signed [30:0] h_re;
        logic signed [30:0] h_im;
        logic signed [30:0] v_re;
        logic signed [30:0] v_im;
        logic [31:0]        quantized_h;
        logic [31:0]        quantized_v;

        always_ff @(posedge capture_clock) begin
            if (beam % 2 == 0) begin
                captured <= lane_even[beam / 2];
            end else begin
                captured <= lane_odd[beam / 2];
            end
        end

        assign value_re = captured[28:0];
        assign value_im = captured[57:29];

        always_ff @(posedge sum_h_clock) begin
            h_re <= add_first ? 31'(value_re) : h_re + 31'(value_re);
            h_im <= add_first ? 31'(value_im) : h_im + 31'(value_im);
        end

        always_ff @(posedge sum_v_clock) begin
            v_re <= add_first ? 31'(value_re) : v_re + 31'(value_re);
            v_im <= add_first ? 31'(value_im) : v_im + 31'(value_im);
        end

        always_ff @(posedge result_clock) begin
            quantized_h <= {quantize(h_im), quantize(h_re)};
            quantized_v <= {quantize(v_im), quantize(v_re)};
        end

        assign result_h[beam] = quantized_h;
        assign result_v[beam] = quantized_v;
    end

endmodule
