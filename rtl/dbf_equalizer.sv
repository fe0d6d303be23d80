// Per-stream complex equalizer. Every sample is multiplied by its stream's
// coefficient in the first stage, then rounded at bit 10 and saturated to 12
// bits per part in the second. Coefficient writes arrive in the sample slots
// of the serializer, so a write changes exactly the samples behind it.

module dbf_equalizer (
    input  logic        clk_half,
    input  logic        rst_half_n,
    input  logic        scan_en,

    input  logic        in_valid,
    input  logic [4:0]  in_stream,
    input  logic [23:0] in_sample,
    input  logic        in_coef_write,
    input  logic        in_start,
    input  logic [3:0]  in_cfg_valid,

    output logic        out_valid,
    output logic [4:0]  out_stream,
    output logic [23:0] out_sample,
    output logic        out_start,
    output logic [3:0]  out_cfg_valid
);

    function automatic logic [11:0] round_saturate(input logic signed [24:0] value);
        logic signed [24:0] biased;
        logic signed [14:0] shifted;
        biased = value + 25'sd512;
        shifted = biased[24:10];
        if (shifted > 15'sd2047) begin
            return 12'h7ff;
        end
        if (shifted < -15'sd2048) begin
            return 12'h800;
        end
        return shifted[11:0];
    endfunction

    // Coefficient bank
    // One clock gate per coefficient instead of a load mux on 768 bits. The
    // gates are opened during reset so that every coefficient loads unity.
    logic [23:0] coef_table [32];

    for (genvar a = 0; a < 32; a++) begin : g_coef
        logic        coef_clock;
        logic [23:0] value;

        clock_gate u_gate (
            .clk         (clk_half),
            .enable      (~rst_half_n | (in_coef_write & (in_stream == 5'(a)))),
            .test_enable (scan_en),
            .gated_clock (coef_clock)
        );

        always_ff @(posedge coef_clock) begin
            value <= rst_half_n ? in_sample : 24'h000400;
        end

        assign coef_table[a] = value;
    end

    // Stage 1, complex product
    logic signed [11:0] coef_i;
    logic signed [11:0] coef_q;
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic signed [24:0] product_i;
    logic signed [24:0] product_q;
    logic               valid_1;
    logic [4:0]         stream_1;
    logic               start_1;
    logic [3:0]         cfg_valid_1;

    assign coef_i = coef_table[in_stream][11:0];
    assign coef_q = coef_table[in_stream][23:12];
    assign sample_i = in_sample[11:0];
    assign sample_q = in_sample[23:12];

    always_ff @(posedge clk_half) begin
        product_i <= coef_i * sample_i - coef_q * sample_q;
        product_q <= coef_i * sample_q + coef_q * sample_i;
        stream_1 <= in_stream;
    end

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            valid_1 <= 1'b0;
            start_1 <= 1'b0;
            cfg_valid_1 <= 4'd0;
        end else begin
            valid_1 <= in_valid;
            start_1 <= in_start;
            cfg_valid_1 <= in_cfg_valid;
        end
    end

    // Stage 2, round and saturate
    always_ff @(posedge clk_half) begin
        out_sample <= {round_saturate(product_q), round_saturate(product_i)};
        out_stream <= stream_1;
    end

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            out_valid <= 1'b0;
            out_start <= 1'b0;
            out_cfg_valid <= 4'd0;
        end else begin
            out_valid <= valid_1;
            out_start <= start_1;
            out_cfg_valid <= cfg_valid_1;
        end
    end

endmodule
