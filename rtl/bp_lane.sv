// One beamforming lane. Every main cycle the held sample is multiplied by the
// weight register, which alternates between the even beam's weight and the
// odd beam's, and the complex product is added into that beam's accumulator.
// An accumulator restarts at streams 0 and 16, so after stream 15 it holds
// the beam's H and after stream 31 its V.

module bp_lane (
    input  logic        clk_main,
    input  logic [23:0] sample,
    input  logic [23:0] weight,
    input  logic        accumulate,
    input  logic        odd,
    input  logic        first,
    output logic [57:0] sum_even,
    output logic [57:0] sum_odd
);

    logic signed [11:0] sample_re;
    logic signed [11:0] sample_im;
    logic signed [11:0] weight_re;
    logic signed [11:0] weight_im;

    assign sample_re = sample[11:0];
    assign sample_im = sample[23:12];
    assign weight_re = weight[11:0];
    assign weight_im = weight[23:12];

    // Real products
    logic signed [23:0] product_rr;
    logic signed [23:0] product_ii;
    logic signed [23:0] product_ri;
    logic signed [23:0] product_ir;

    always_ff @(posedge clk_main) begin
        product_rr <= sample_re * weight_re;
        product_ii <= sample_im * weight_im;
        product_ri <= sample_re * weight_im;
        product_ir <= sample_im * weight_re;
    end

    // Complex product
    logic signed [24:0] term_re;
    logic signed [24:0] term_im;

    always_ff @(posedge clk_main) begin
        term_re <= product_rr - product_ii;
        term_im <= product_ri + product_ir;
    end

    // Accumulators
    logic signed [28:0] even_re;
    logic signed [28:0] even_im;
    logic signed [28:0] odd_re;
    logic signed [28:0] odd_im;

    always_ff @(posedge clk_main) begin
        if (accumulate && !odd) begin
            even_re <= first ? 29'(term_re) : even_re + 29'(term_re);
            even_im <= first ? 29'(term_im) : even_im + 29'(term_im);
        end
    end

    always_ff @(posedge clk_main) begin
        if (accumulate && odd) begin
            odd_re <= first ? 29'(term_re) : odd_re + 29'(term_re);
            odd_im <= first ? 29'(term_im) : odd_im + 29'(term_im);
        end
    end

    assign sum_even = {even_im, even_re};
    assign sum_odd = {odd_im, odd_re};

endmodule
