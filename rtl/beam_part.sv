// Beam partition: LANES lanes of two beams each, with the averager,
// correction and covariance for those beams

module beam_part #(
    parameter int LANES = 1
) (
    input  logic        clk_main,
    input  logic        clk_half,
    input  logic        rst_main_n,
    input  logic        rst_half_n,
    input  logic        half_phase,
    input  logic        bcast_valid,
    input  logic [23:0] bcast_sample,
    input  logic [4:0]  bcast_stream,
    input  logic        bcast_start,
    input  logic        bcast_first,
    input  logic        bcast_last,
    input  logic [2:0]  bcast_set,
    input  logic [7:0]  bcast_gates,
    input  logic        cfg_valid,
    input  logic        cfg_target,
    input  logic [8:0]  cfg_addr,
    input  logic [47:0] cfg_data,
    input  logic        rec_req,
    output logic        rec_valid,
    output logic        rec_last,
    output logic [63:0] rec_data,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    localparam int BEAMS = 2 * LANES;

    if (LANES < 1 || LANES > 2) begin : g_lanes_check
        $error("beam_part supports one or two lanes");
    end

    // The stream order is counted from bcast_start, so bcast_stream is left
    // unused. Scan chains are stitched after synthesis.
    assign scan_out = '0;

    // Sample register, taken at the main edge in the middle of the half cycle.
    // A half cycle without bcast_valid counts as a zero sample.
    logic [23:0] sample;

    always_ff @(posedge clk_main) begin
        if (!half_phase) begin
            sample <= bcast_valid ? bcast_sample : 24'h0;
        end
    end

    // Sequencer
    logic        weight_read;
    logic [8:0]  weight_address;
    logic        lane_accumulate;
    logic        lane_odd;
    logic        lane_first;
    logic        capture;
    logic        capture_v;
    logic        capture_first;
    logic        capture_last;
    logic [12:0] capture_tag;
    logic        pulse_end;

    bp_control u_control (
        .clk_main        (clk_main),
        .clk_half        (clk_half),
        .rst_main_n      (rst_main_n),
        .rst_half_n      (rst_half_n),
        .half_phase      (half_phase),
        .bcast_start     (bcast_start),
        .bcast_first     (bcast_first),
        .bcast_last      (bcast_last),
        .bcast_set       (bcast_set),
        .bcast_gates     (bcast_gates),
        .weight_read     (weight_read),
        .weight_address  (weight_address),
        .lane_accumulate (lane_accumulate),
        .lane_odd        (lane_odd),
        .lane_first      (lane_first),
        .capture         (capture),
        .capture_v       (capture_v),
        .capture_first   (capture_first),
        .capture_last    (capture_last),
        .capture_tag     (capture_tag),
        .pulse_end       (pulse_end)
    );

    // Weights
    logic [47:0] weight;

    bp_weights u_weights (
        .clk_main     (clk_main),
        .rst_main_n   (rst_main_n),
        .rst_half_n   (rst_half_n),
        .half_phase   (half_phase),
        .read         (weight_read),
        .read_address (weight_address),
        .cfg_valid    (cfg_valid),
        .cfg_target   (cfg_target),
        .cfg_addr     (cfg_addr),
        .cfg_data     (cfg_data),
        .weight       (weight)
    );

    // Lanes
    logic [LANES-1:0][57:0] lane_even;
    logic [LANES-1:0][57:0] lane_odd_sum;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        bp_lane u_lane (
            .clk_main   (clk_main),
            .sample     (sample),
            .weight     (weight[24*lane+:24]),
            .accumulate (lane_accumulate),
            .odd        (lane_odd),
            .first      (lane_first),
            .sum_even   (lane_even[lane]),
            .sum_odd    (lane_odd_sum[lane])
        );
    end

    // Range averaging
    logic [BEAMS-1:0][31:0] result_h;
    logic [BEAMS-1:0][31:0] result_v;
    logic [12:0]            result_tag;
    logic                   result_ready;

    bp_averager #(
        .LANES (LANES)
    ) u_averager (
        .clk_half      (clk_half),
        .rst_half_n    (rst_half_n),
        .scan_en       (scan_en),
        .capture       (capture),
        .capture_v     (capture_v),
        .capture_first (capture_first),
        .capture_last  (capture_last),
        .capture_tag   (capture_tag),
        .lane_even     (lane_even),
        .lane_odd      (lane_odd_sum),
        .result_h      (result_h),
        .result_v      (result_v),
        .result_tag    (result_tag),
        .result_ready  (result_ready)
    );

    // Polarization correction
    logic [27:0] corrected_h;
    logic [27:0] corrected_v;
    logic [12:0] corrected_tag;
    logic        corrected_start;

    bp_correct #(
        .BEAMS (BEAMS)
    ) u_correct (
        .clk_half        (clk_half),
        .rst_half_n      (rst_half_n),
        .scan_en         (scan_en),
        .result_h        (result_h),
        .result_v        (result_v),
        .result_tag      (result_tag),
        .result_ready    (result_ready),
        .pulse_end       (pulse_end),
        .cfg_valid       (cfg_valid),
        .cfg_target      (cfg_target),
        .cfg_entry       (cfg_addr[6:0]),
        .cfg_data        (cfg_data[31:0]),
        .corrected_h     (corrected_h),
        .corrected_v     (corrected_v),
        .corrected_tag   (corrected_tag),
        .corrected_start (corrected_start)
    );

    // Covariance and records
    bp_covariance #(
        .BEAMS (BEAMS)
    ) u_covariance (
        .clk_half      (clk_half),
        .rst_half_n    (rst_half_n),
        .scan_en       (scan_en),
        .start         (corrected_start),
        .corrected_h   (corrected_h),
        .corrected_v   (corrected_v),
        .corrected_tag (corrected_tag),
        .rec_req       (rec_req),
        .rec_valid     (rec_valid),
        .rec_last      (rec_last),
        .rec_data      (rec_data)
    );

endmodule
