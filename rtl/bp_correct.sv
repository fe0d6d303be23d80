// Polarization correction. A gate's results go through one time-shared
// complex multiplier, one matrix entry per half cycle: for every beam row 0
// and then row 1, each row one store word whose halves hold the column 0 and
// column 1 entries. The rounded H' and V' of a beam leave together every four
// half cycles, with the gate's tag, towards the covariance. Correction writes
// wait in a queue until the previous pulse's last gate has been corrected and
// then drain into the idle store.

module bp_correct #(
    parameter int BEAMS = 2
) (
    input  logic                   clk_half,
    input  logic                   rst_half_n,
    input  logic                   scan_en,
    input  logic [BEAMS-1:0][31:0] result_h,
    input  logic [BEAMS-1:0][31:0] result_v,
    input  logic [12:0]            result_tag,
    input  logic                   result_ready,
    input  logic                   pulse_end,
    input  logic                   cfg_valid,
    input  logic                   cfg_target,
    input  logic [6:0]             cfg_entry,
    input  logic [31:0]            cfg_data,
    output logic [27:0]            corrected_h,
    output logic [27:0]            corrected_v,
    output logic [12:0]            corrected_tag,
    output logic                   corrected_start
);

    localparam int STEPS = 4 * BEAMS;
    localparam int DEPTH = 16;

    function automatic logic [13:0] limit(input logic signed [33:0] sum);
        logic signed [34:0] rounded;
        logic signed [18:0] shifted;
        rounded = sum + 35'sd32768;
        shifted = rounded[34:16];
        if (shifted > 19'sd8191) begin
            return 14'h1fff;
        end
        if (shifted < -19'sd8191) begin
            return 14'h2001;
        end
        return shifted[13:0];
    endfunction

    // Entry sequencer, step = {beam, row, column}
    logic        busy;
    logic [3:0]  step;
    logic [12:0] tag;
    logic        read;
    logic [5:0]  read_address;

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            busy <= 1'b0;
            step <= '0;
        end else if (result_ready) begin
            busy <= 1'b1;
            step <= '0;
        end else if (busy) begin
            step <= step + 4'd1;
            if (step == 4'(STEPS - 1)) begin
                busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_half) begin
        if (result_ready) begin
            tag <= result_tag;
        end
    end

    assign read = busy && !step[0];
    assign read_address = {step[3:2], tag[12:10], step[1]};
    assign corrected_tag = tag;

    // Write queue. A write that finds it full is dropped. That cannot happen
    // at one beat per clk_qtr, because the wait for the last gate is about 26
    // half cycles and the queue then drains one entry per half cycle.
    logic [DEPTH-1:0][38:0] queue;
    logic [3:0]             head;
    logic [3:0]             tail;
    logic [4:0]             count;
    logic                   push;
    logic                   drain;
    logic                   pending;
    logic                   gate_done;

    assign push = cfg_valid && cfg_target && rst_half_n && count != 5'(DEPTH);
    assign drain = count != 5'd0 && !pending && !read;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic entry_clock;
        logic [38:0] stored;

        clock_gate u_entry_gate (
            .clk         (clk_half),
            .enable      (push && tail == 4'(entry)),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored <= {cfg_entry, cfg_data};
        end

        assign queue[entry] = stored;
    end

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            head <= '0;
            tail <= '0;
            count <= '0;
        end else begin
            if (push) begin
                tail <= tail + 4'd1;
            end
            if (drain) begin
                head <= head + 4'd1;
            end
            count <= count + 5'(push) - 5'(drain);
        end
    end

    // The previous pulse's last gate still needs the old matrices
    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            pending <= 1'b0;
        end else if (pulse_end) begin
            pending <= 1'b1;
        end else if (gate_done && tag[0]) begin
            pending <= 1'b0;
        end
    end

    // Correction store
    logic [38:0] queued;
    logic [5:0]  store_address;
    logic [1:0]  store_half;
    logic [63:0] read_data;

    assign queued = queue[head];
    assign store_address = read ? read_address : queued[38:33];
    assign store_half = queued[32] ? 2'b10 : 2'b01;

    sram_64x64 u_store (
        .clk        (clk_half),
        .select     (read || drain),
        .write      (drain),
        .write_half (store_half),
        .address    (store_address),
        .write_data ({2{queued[31:0]}}),
        .read_data  (read_data)
    );

    // Step pipeline (operands, products, row sum, rounding)
    logic [3:0] stage_valid;
    logic [3:0] stage_step [4];

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[2:0], busy};
        end
    end

    always_ff @(posedge clk_half) begin
        stage_step[0] <= step;
        stage_step[1] <= stage_step[0];
        stage_step[2] <= stage_step[1];
        stage_step[3] <= stage_step[2];
    end

    // Operands
    logic [31:0] coefficient;
    logic [31:0] operand;

    always_ff @(posedge clk_half) begin
        if (stage_step[0][0]) begin
            coefficient <= read_data[63:32];
            operand <= result_v[stage_step[0][3:2]];
        end else begin
            coefficient <= read_data[31:0];
            operand <= result_h[stage_step[0][3:2]];
        end
    end

    // Real products
    logic signed [15:0] coefficient_re;
    logic signed [15:0] coefficient_im;
    logic signed [15:0] operand_re;
    logic signed [15:0] operand_im;
    logic signed [31:0] product_rr;
    logic signed [31:0] product_ii;
    logic signed [31:0] product_ri;
    logic signed [31:0] product_ir;

    assign coefficient_re = coefficient[15:0];
    assign coefficient_im = coefficient[31:16];
    assign operand_re = operand[15:0];
    assign operand_im = operand[31:16];

    always_ff @(posedge clk_half) begin
        product_rr <= coefficient_re * operand_re;
        product_ii <= coefficient_im * operand_im;
        product_ri <= coefficient_re * operand_im;
        product_ir <= coefficient_im * operand_re;
    end

    // Row sum over the two columns
    logic signed [32:0] term_re;
    logic signed [32:0] term_im;
    logic signed [33:0] row_re;
    logic signed [33:0] row_im;

    assign term_re = product_rr - product_ii;
    assign term_im = product_ri + product_ir;

    always_ff @(posedge clk_half) begin
        row_re <= stage_step[2][0] ? row_re + 34'(term_re) : 34'(term_re);
        row_im <= stage_step[2][0] ? row_im + 34'(term_im) : 34'(term_im);
    end

    // Rounding, H' held until V' of the same beam is ready
    logic        row_done;
    logic [27:0] held_h;

    assign row_done = stage_valid[3] && stage_step[3][0];
    assign gate_done = row_done && stage_step[3] == 4'(STEPS - 1);
    assign corrected_start = row_done && stage_step[3] == 4'd3;

    always_ff @(posedge clk_half) begin
        if (row_done && !stage_step[3][1]) begin
            held_h <= {limit(row_im), limit(row_re)};
        end
    end

    always_ff @(posedge clk_half) begin
        if (row_done && stage_step[3][1]) begin
            corrected_h <= held_h;
            corrected_v <= {limit(row_im), limit(row_re)};
        end
    end

endmodule
