// Covariance sums and record buffer. Each beam of a gate takes four half
// cycles on the two accumulator stores: read word 1, read word 0, write word 1,
// write word 0. One shared complex multiplier forms H' conj(V'), then |H'|^2
// and |V'|^2, then H' conj(H' of the previous pulse). On the dwell's last
// pulse the new sums also go into the record buffer, which the top empties
// word by word with rec_req.

module bp_covariance #(
    parameter int BEAMS = 2
) (
    input  logic        clk_half,
    input  logic        rst_half_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [27:0] corrected_h,
    input  logic [27:0] corrected_v,
    input  logic [12:0] corrected_tag,
    input  logic        rec_req,
    output logic        rec_valid,
    output logic        rec_last,
    output logic [63:0] rec_data
);

    localparam int WORDS = 3 * BEAMS;

    // Beam sequencer, one store access per step
    logic       busy;
    logic [1:0] beam;
    logic [1:0] step;
    logic [6:0] gate;
    logic       first_pulse;
    logic       last_pulse;
    logic       last_gate;
    logic       beam_done;
    logic       record_done;

    assign beam_done = busy && step == 2'd3;
    assign record_done = beam_done && beam == 2'(BEAMS - 1) && last_pulse;

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            busy <= 1'b0;
            beam <= '0;
            step <= '0;
        end else if (start) begin
            busy <= 1'b1;
            beam <= '0;
            step <= '0;
        end else if (busy) begin
            step <= step + 2'd1;
            if (step == 2'd3) begin
                beam <= beam + 2'd1;
                if (beam == 2'(BEAMS - 1)) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk_half) begin
        if (start) begin
            gate <= corrected_tag[9:3];
            first_pulse <= corrected_tag[2];
            last_pulse <= corrected_tag[1];
            last_gate <= corrected_tag[0];
        end
    end

    // Shared multiplier: cross term in step 0, powers in step 1, lag term in
    // step 2 (against the previous H' read in step 1)
    logic signed [13:0] h_re;
    logic signed [13:0] h_im;
    logic signed [13:0] v_re;
    logic signed [13:0] v_im;
    logic signed [13:0] previous_re;
    logic signed [13:0] previous_im;
    logic signed [13:0] other_re;
    logic signed [13:0] other_im;
    logic               powers;
    logic signed [13:0] factor_0;
    logic signed [13:0] factor_1;
    logic signed [13:0] factor_2;
    logic signed [13:0] factor_3;
    logic signed [13:0] factor_4;
    logic signed [13:0] factor_5;
    logic signed [27:0] product_0;
    logic signed [27:0] product_1;
    logic signed [27:0] product_2;
    logic signed [27:0] product_3;
    logic signed [27:0] sum_0;
    logic signed [27:0] sum_1;
    logic [27:0]        previous_h;

    assign h_re = corrected_h[13:0];
    assign h_im = corrected_h[27:14];
    assign v_re = corrected_v[13:0];
    assign v_im = corrected_v[27:14];
    assign previous_re = previous_h[13:0];
    assign previous_im = previous_h[27:14];
    assign other_re = step[1] ? previous_re : v_re;
    assign other_im = step[1] ? previous_im : v_im;
    assign powers = step[0];

    assign factor_0 = powers ? h_re : other_re;
    assign factor_1 = powers ? h_im : other_im;
    assign factor_2 = powers ? v_re : h_im;
    assign factor_3 = powers ? v_re : other_re;
    assign factor_4 = powers ? v_im : h_re;
    assign factor_5 = powers ? v_im : other_im;
    assign product_0 = h_re * factor_0;
    assign product_1 = h_im * factor_1;
    assign product_2 = factor_2 * factor_3;
    assign product_3 = factor_4 * factor_5;
    assign sum_0 = product_0 + product_1;
    assign sum_1 = powers ? product_2 + product_3 : product_2 - product_3;

    logic signed [27:0] cross_re;
    logic signed [27:0] cross_im;
    logic signed [27:0] power_h;
    logic signed [27:0] power_v;
    logic signed [27:0] lag_re;
    logic signed [27:0] lag_im;

    always_ff @(posedge clk_half) begin
        if (busy && step == 2'd0) begin
            cross_re <= sum_0;
            cross_im <= sum_1;
        end
        if (busy && step == 2'd1) begin
            power_h <= sum_0;
            power_v <= sum_1;
        end
        if (busy && step == 2'd2) begin
            lag_re <= sum_0;
            lag_im <= sum_1;
        end
    end

    // Sums read from the stores
    logic        read_1_clock;
    logic        read_0_clock;
    logic [63:0] read_a;
    logic [63:0] read_b;
    logic [63:0] cross_sum;
    logic [63:0] power_sum;
    logic [63:0] lag_sum;

    clock_gate u_read_1_gate (
        .clk         (clk_half),
        .enable      (busy && step == 2'd1),
        .test_enable (scan_en),
        .gated_clock (read_1_clock)
    );

    clock_gate u_read_0_gate (
        .clk         (clk_half),
        .enable      (busy && step == 2'd2),
        .test_enable (scan_en),
        .gated_clock (read_0_clock)
    );

    always_ff @(posedge read_1_clock) begin
        cross_sum <= read_a;
        previous_h <= read_b[27:0];
    end

    always_ff @(posedge read_0_clock) begin
        power_sum <= read_a;
        lag_sum <= read_b;
    end

    // New sums, started afresh on a dwell's first pulse
    logic [63:0] cross_next;
    logic [63:0] power_next;
    logic [63:0] lag_next;

    always_comb begin
        if (first_pulse) begin
            cross_next = {32'(cross_im), 32'(cross_re)};
            power_next = {32'(power_v), 32'(power_h)};
            lag_next = '0;
        end else begin
            cross_next[31:0] = cross_sum[31:0] + 32'(cross_re);
            cross_next[63:32] = cross_sum[63:32] + 32'(cross_im);
            power_next[31:0] = power_sum[31:0] + 32'(power_h);
            power_next[63:32] = power_sum[63:32] + 32'(power_v);
            lag_next[31:0] = lag_sum[31:0] + 32'(lag_re);
            lag_next[63:32] = lag_sum[63:32] + 32'(lag_im);
        end
    end

    // Accumulator stores, address {beam, gate, word}, select held low in reset
    //   A word 0 {PV, PH}, word 1 {Xim, Xre}
    //   B word 0 {Rim, Rre}, word 1 {36'h0, Him, Hre} of this pulse
    logic        store_select;
    logic        store_write;
    logic [9:0]  store_address;
    logic [63:0] write_a;
    logic [63:0] write_b;

    assign store_select = busy && rst_half_n;
    assign store_write = step[1];
    assign store_address = {beam, gate, !step[0]};
    assign write_a = step[0] ? power_next : cross_next;
    assign write_b = step[0] ? lag_next : {36'h0, corrected_h};

    sram_1024x64 u_store_a (
        .clk        (clk_half),
        .select     (store_select),
        .write      (store_write),
        .address    (store_address),
        .write_data (write_a),
        .read_data  (read_a)
    );

    sram_1024x64 u_store_b (
        .clk        (clk_half),
        .select     (store_select),
        .write      (store_write),
        .address    (store_address),
        .write_data (write_b),
        .read_data  (read_b)
    );

    // Record buffer, words {P, X, R} per beam
    logic [WORDS-1:0][63:0] record;

    for (genvar word = 0; word < WORDS; word++) begin : g_word
        localparam int KIND = word % 3;
        localparam logic [1:0] WORD_BEAM = 2'(word / 3);
        localparam logic [1:0] WORD_STEP = KIND == 1 ? 2'd2 : 2'd3;

        logic        word_clock;
        logic [63:0] stored;

        clock_gate u_word_gate (
            .clk         (clk_half),
            .enable      (busy && last_pulse && beam == WORD_BEAM && step == WORD_STEP),
            .test_enable (scan_en),
            .gated_clock (word_clock)
        );

        always_ff @(posedge word_clock) begin
            if (KIND == 0) begin
                stored <= power_next;
            end else if (KIND == 1) begin
                stored <= cross_next;
            end else begin
                stored <= lag_next;
            end
        end

        assign record[word] = stored;
    end

    // Record handshake
    logic [3:0] pointer;

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            rec_valid <= 1'b0;
            rec_last <= 1'b0;
            pointer <= '0;
        end else if (record_done) begin
            rec_valid <= 1'b1;
            rec_last <= last_gate;
            pointer <= '0;
        end else if (rec_valid && rec_req) begin
            pointer <= pointer + 4'd1;
            if (pointer == 4'(WORDS - 1)) begin
                rec_valid <= 1'b0;
                pointer <= '0;
            end
        end
    end

    assign rec_data = record[pointer];

endmodule
