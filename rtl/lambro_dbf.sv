// Lambro-DBF top: clocks and reset, input deframer, equalizer, per-partition
// broadcast registers, four beam partitions and the output merge

module lambro_dbf (
    input  logic        clk_main,
    input  logic        scan_clk,
    input  logic        rst_n,
    input  logic [47:0] in_data,
    input  logic [1:0]  in_type,
    input  logic        in_valid,
    output logic        in_phase,
    output logic [63:0] out_data,
    output logic        out_valid,
    output logic        out_last,
    output logic        out_phase,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [10:0] scan_in,
    output logic [10:0] scan_out
);

    logic clk_main_gated;
    logic clk_half;
    logic clk_qtr;
    logic rst_main_n;
    logic rst_half_n;
    logic rst_qtr_n;
    logic half_phase;

    // Clocks and reset
    dbf_clocks u_clocks (
        .clk_main       (clk_main),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .rst_n          (rst_n),
        .clk_main_gated (clk_main_gated),
        .clk_half       (clk_half),
        .clk_qtr        (clk_qtr),
        .rst_main_n     (rst_main_n),
        .rst_half_n     (rst_half_n),
        .rst_qtr_n      (rst_qtr_n),
        .half_phase     (half_phase),
        .in_phase       (in_phase),
        .out_phase      (out_phase)
    );

    // Deframer and serializer
    logic        ser_valid;
    logic [4:0]  ser_stream;
    logic [23:0] ser_sample;
    logic        ser_coef_write;
    logic        ser_start;
    logic [3:0]  ser_cfg_valid;
    logic        pulse_first;
    logic        pulse_last;
    logic [2:0]  dwell_set;
    logic [7:0]  dwell_gates;
    logic        cfg_target;
    logic [8:0]  cfg_addr;
    logic [47:0] cfg_data;
    logic        status_taken;
    logic        status_ready;
    logic [63:0] status_word;

    dbf_deframer u_deframer (
        .clk_qtr       (clk_qtr),
        .clk_half      (clk_half),
        .rst_qtr_n     (rst_qtr_n),
        .rst_half_n    (rst_half_n),
        .scan_en       (scan_en),
        .in_data       (in_data),
        .in_type       (in_type),
        .in_valid      (in_valid),
        .sample_valid  (ser_valid),
        .sample_stream (ser_stream),
        .sample_data   (ser_sample),
        .coef_write    (ser_coef_write),
        .pulse_start   (ser_start),
        .cfg_valid     (ser_cfg_valid),
        .pulse_first   (pulse_first),
        .pulse_last    (pulse_last),
        .dwell_set     (dwell_set),
        .dwell_gates   (dwell_gates),
        .cfg_target    (cfg_target),
        .cfg_addr      (cfg_addr),
        .cfg_data      (cfg_data),
        .status_taken  (status_taken),
        .status_ready  (status_ready),
        .status_word   (status_word)
    );

    // Equalizer
    logic        eq_valid;
    logic [4:0]  eq_stream;
    logic [23:0] eq_sample;
    logic        eq_start;
    logic [3:0]  eq_cfg_valid;

    dbf_equalizer u_equalizer (
        .clk_half      (clk_half),
        .rst_half_n    (rst_half_n),
        .scan_en       (scan_en),
        .in_valid      (ser_valid),
        .in_stream     (ser_stream),
        .in_sample     (ser_sample),
        .in_coef_write (ser_coef_write),
        .in_start      (ser_start),
        .in_cfg_valid  (ser_cfg_valid),
        .out_valid     (eq_valid),
        .out_stream    (eq_stream),
        .out_sample    (eq_sample),
        .out_start     (eq_start),
        .out_cfg_valid (eq_cfg_valid)
    );

    // Broadcast registers and partitions
    logic [3:0]       bcast_valid;
    logic [3:0][23:0] bcast_sample;
    logic [3:0][4:0]  bcast_stream;
    logic [3:0]       bcast_start;
    logic [3:0]       bcast_first;
    logic [3:0]       bcast_last;
    logic [3:0][2:0]  bcast_set;
    logic [3:0][7:0]  bcast_gates;
    logic [3:0]       part_cfg_valid;
    logic [3:0]       part_cfg_target;
    logic [3:0][8:0]  part_cfg_addr;
    logic [3:0][47:0] part_cfg_data;
    logic [3:0]       rec_req;
    logic [3:0]       rec_valid;
    logic [3:0]       rec_last;
    logic [3:0][63:0] rec_data;

    dbf_broadcast u_bcast0 (
        .clk_half      (clk_half),
        .rst_half_n    (rst_half_n),
        .in_valid      (eq_valid),
        .in_sample     (eq_sample),
        .in_stream     (eq_stream),
        .in_start      (eq_start),
        .in_first      (pulse_first),
        .in_last       (pulse_last),
        .in_set        (dwell_set),
        .in_gates      (dwell_gates),
        .in_cfg_valid  (eq_cfg_valid[0]),
        .in_cfg_target (cfg_target),
        .in_cfg_addr   (cfg_addr),
        .in_cfg_data   (cfg_data),
        .bcast_valid   (bcast_valid[0]),
        .bcast_sample  (bcast_sample[0]),
        .bcast_stream  (bcast_stream[0]),
        .bcast_start   (bcast_start[0]),
        .bcast_first   (bcast_first[0]),
        .bcast_last    (bcast_last[0]),
        .bcast_set     (bcast_set[0]),
        .bcast_gates   (bcast_gates[0]),
        .cfg_valid     (part_cfg_valid[0]),
        .cfg_target    (part_cfg_target[0]),
        .cfg_addr      (part_cfg_addr[0]),
        .cfg_data      (part_cfg_data[0])
    );

    beam_part u_beam0 (
        .clk_main     (clk_main_gated),
        .clk_half     (clk_half),
        .rst_main_n   (rst_main_n),
        .rst_half_n   (rst_half_n),
        .half_phase   (half_phase),
        .bcast_valid  (bcast_valid[0]),
        .bcast_sample (bcast_sample[0]),
        .bcast_stream (bcast_stream[0]),
        .bcast_start  (bcast_start[0]),
        .bcast_first  (bcast_first[0]),
        .bcast_last   (bcast_last[0]),
        .bcast_set    (bcast_set[0]),
        .bcast_gates  (bcast_gates[0]),
        .cfg_valid    (part_cfg_valid[0]),
        .cfg_target   (part_cfg_target[0]),
        .cfg_addr     (part_cfg_addr[0]),
        .cfg_data     (part_cfg_data[0]),
        .rec_req      (rec_req[0]),
        .rec_valid    (rec_valid[0]),
        .rec_last     (rec_last[0]),
        .rec_data     (rec_data[0]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[4:3]),
        .scan_out     (scan_out[4:3])
    );

    dbf_broadcast u_bcast1 (
        .clk_half      (clk_half),
        .rst_half_n    (rst_half_n),
        .in_valid      (eq_valid),
        .in_sample     (eq_sample),
        .in_stream     (eq_stream),
        .in_start      (eq_start),
        .in_first      (pulse_first),
        .in_last       (pulse_last),
        .in_set        (dwell_set),
        .in_gates      (dwell_gates),
        .in_cfg_valid  (eq_cfg_valid[1]),
        .in_cfg_target (cfg_target),
        .in_cfg_addr   (cfg_addr),
        .in_cfg_data   (cfg_data),
        .bcast_valid   (bcast_valid[1]),
        .bcast_sample  (bcast_sample[1]),
        .bcast_stream  (bcast_stream[1]),
        .bcast_start   (bcast_start[1]),
        .bcast_first   (bcast_first[1]),
        .bcast_last    (bcast_last[1]),
        .bcast_set     (bcast_set[1]),
        .bcast_gates   (bcast_gates[1]),
        .cfg_valid     (part_cfg_valid[1]),
        .cfg_target    (part_cfg_target[1]),
        .cfg_addr      (part_cfg_addr[1]),
        .cfg_data      (part_cfg_data[1])
    );

    beam_part u_beam1 (
        .clk_main     (clk_main_gated),
        .clk_half     (clk_half),
        .rst_main_n   (rst_main_n),
        .rst_half_n   (rst_half_n),
        .half_phase   (half_phase),
        .bcast_valid  (bcast_valid[1]),
        .bcast_sample (bcast_sample[1]),
        .bcast_stream (bcast_stream[1]),
        .bcast_start  (bcast_start[1]),
        .bcast_first  (bcast_first[1]),
        .bcast_last   (bcast_last[1]),
        .bcast_set    (bcast_set[1]),
        .bcast_gates  (bcast_gates[1]),
        .cfg_valid    (part_cfg_valid[1]),
        .cfg_target   (part_cfg_target[1]),
        .cfg_addr     (part_cfg_addr[1]),
        .cfg_data     (part_cfg_data[1]),
        .rec_req      (rec_req[1]),
        .rec_valid    (rec_valid[1]),
        .rec_last     (rec_last[1]),
        .rec_data     (rec_data[1]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[6:5]),
        .scan_out     (scan_out[6:5])
    );

    dbf_broadcast u_bcast2 (
        .clk_half      (clk_half),
        .rst_half_n    (rst_half_n),
        .in_valid      (eq_valid),
        .in_sample     (eq_sample),
        .in_stream     (eq_stream),
        .in_start      (eq_start),
        .in_first      (pulse_first),
        .in_last       (pulse_last),
        .in_set        (dwell_set),
        .in_gates      (dwell_gates),
        .in_cfg_valid  (eq_cfg_valid[2]),
        .in_cfg_target (cfg_target),
        .in_cfg_addr   (cfg_addr),
        .in_cfg_data   (cfg_data),
        .bcast_valid   (bcast_valid[2]),
        .bcast_sample  (bcast_sample[2]),
        .bcast_stream  (bcast_stream[2]),
        .bcast_start   (bcast_start[2]),
        .bcast_first   (bcast_first[2]),
        .bcast_last    (bcast_last[2]),
        .bcast_set     (bcast_set[2]),
        .bcast_gates   (bcast_gates[2]),
        .cfg_valid     (part_cfg_valid[2]),
        .cfg_target    (part_cfg_target[2]),
        .cfg_addr      (part_cfg_addr[2]),
        .cfg_data      (part_cfg_data[2])
    );

    beam_part u_beam2 (
        .clk_main     (clk_main_gated),
        .clk_half     (clk_half),
        .rst_main_n   (rst_main_n),
        .rst_half_n   (rst_half_n),
        .half_phase   (half_phase),
        .bcast_valid  (bcast_valid[2]),
        .bcast_sample (bcast_sample[2]),
        .bcast_stream (bcast_stream[2]),
        .bcast_start  (bcast_start[2]),
        .bcast_first  (bcast_first[2]),
        .bcast_last   (bcast_last[2]),
        .bcast_set    (bcast_set[2]),
        .bcast_gates  (bcast_gates[2]),
        .cfg_valid    (part_cfg_valid[2]),
        .cfg_target   (part_cfg_target[2]),
        .cfg_addr     (part_cfg_addr[2]),
        .cfg_data     (part_cfg_data[2]),
        .rec_req      (rec_req[2]),
        .rec_valid    (rec_valid[2]),
        .rec_last     (rec_last[2]),
        .rec_data     (rec_data[2]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[8:7]),
        .scan_out     (scan_out[8:7])
    );

    dbf_broadcast u_bcast3 (
        .clk_half      (clk_half),
        .rst_half_n    (rst_half_n),
        .in_valid      (eq_valid),
        .in_sample     (eq_sample),
        .in_stream     (eq_stream),
        .in_start      (eq_start),
        .in_first      (pulse_first),
        .in_last       (pulse_last),
        .in_set        (dwell_set),
        .in_gates      (dwell_gates),
        .in_cfg_valid  (eq_cfg_valid[3]),
        .in_cfg_target (cfg_target),
        .in_cfg_addr   (cfg_addr),
        .in_cfg_data   (cfg_data),
        .bcast_valid   (bcast_valid[3]),
        .bcast_sample  (bcast_sample[3]),
        .bcast_stream  (bcast_stream[3]),
        .bcast_start   (bcast_start[3]),
        .bcast_first   (bcast_first[3]),
        .bcast_last    (bcast_last[3]),
        .bcast_set     (bcast_set[3]),
        .bcast_gates   (bcast_gates[3]),
        .cfg_valid     (part_cfg_valid[3]),
        .cfg_target    (part_cfg_target[3]),
        .cfg_addr      (part_cfg_addr[3]),
        .cfg_data      (part_cfg_data[3])
    );

    beam_part u_beam3 (
        .clk_main     (clk_main_gated),
        .clk_half     (clk_half),
        .rst_main_n   (rst_main_n),
        .rst_half_n   (rst_half_n),
        .half_phase   (half_phase),
        .bcast_valid  (bcast_valid[3]),
        .bcast_sample (bcast_sample[3]),
        .bcast_stream (bcast_stream[3]),
        .bcast_start  (bcast_start[3]),
        .bcast_first  (bcast_first[3]),
        .bcast_last   (bcast_last[3]),
        .bcast_set    (bcast_set[3]),
        .bcast_gates  (bcast_gates[3]),
        .cfg_valid    (part_cfg_valid[3]),
        .cfg_target   (part_cfg_target[3]),
        .cfg_addr     (part_cfg_addr[3]),
        .cfg_data     (part_cfg_data[3]),
        .rec_req      (rec_req[3]),
        .rec_valid    (rec_valid[3]),
        .rec_last     (rec_last[3]),
        .rec_data     (rec_data[3]),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in[10:9]),
        .scan_out     (scan_out[10:9])
    );

    // Output merge
    dbf_merge u_merge (
        .clk_half     (clk_half),
        .clk_qtr      (clk_qtr),
        .rst_half_n   (rst_half_n),
        .rst_qtr_n    (rst_qtr_n),
        .rec_valid    (rec_valid),
        .rec_last     (rec_last),
        .rec_data     (rec_data),
        .rec_req      (rec_req),
        .status_ready (status_ready),
        .status_word  (status_word),
        .status_taken (status_taken),
        .out_data     (out_data),
        .out_valid    (out_valid),
        .out_last     (out_last)
    );

    // Chains 0 to 2 are the top's own clk_main, clk_half and clk_qtr flops,
    // stitched after synthesis.
    assign scan_out[2:0] = 3'b000;

endmodule
