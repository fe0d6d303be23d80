// Mutants that keep the weight reads and lane accumulation running after a pulse
`default_nettype none

`include "store_model.vh"

module proof (
    input wire rst_n
);
    `include "partition_clocks.vh"
    `include "copies.vh"
    `include "partition_bus.vh"
    `include "reset_idle.vh"

    store_model #(
        .ADDRESS_BITS (9)
    ) u_store (
        .clock          (clk_main),
        .select_orig    (orig_u_weights_u_store_u_macro_A_MEN),
        .write_orig     (orig_u_weights_u_store_u_macro_A_WEN),
        .read_orig      (orig_u_weights_u_store_u_macro_A_REN),
        .address_orig   (orig_u_weights_u_store_u_macro_A_ADDR),
        .data_orig      (orig_u_weights_u_store_u_macro_A_DIN),
        .mask_orig      (orig_u_weights_u_store_u_macro_A_BM),
        .select_mutant  (mutant_u_weights_u_store_u_macro_A_MEN),
        .write_mutant   (mutant_u_weights_u_store_u_macro_A_WEN),
        .read_mutant    (mutant_u_weights_u_store_u_macro_A_REN),
        .address_mutant (mutant_u_weights_u_store_u_macro_A_ADDR),
        .data_mutant    (mutant_u_weights_u_store_u_macro_A_DIN),
        .mask_mutant    (mutant_u_weights_u_store_u_macro_A_BM),
        .out_orig       (orig_u_weights_u_store_u_macro_A_DOUT),
        .out_mutant     (mutant_u_weights_u_store_u_macro_A_DOUT)
    );

    // Everything that leaves the lanes and sequencer, and every register
    // outside the weight reads and lanes, is the same in both copies
    always @* begin
        assert (orig_compared == mutant_compared);
        assert (orig_state == mutant_state);
    end

    // Whether each lane accumulator holds the same sum in both copies, by the
    // lane's own rule
    wire accumulate_orig = orig_probe_steer_valid[4];
    wire accumulate_mutant = mutant_probe_steer_valid[4];
    wire odd_orig = orig_probe_steer_odd[4];
    wire odd_mutant = mutant_probe_steer_odd[4];
    wire first_orig = orig_probe_steer_first[4];
    wire first_mutant = mutant_probe_steer_first[4];
    wire same_term = orig_probe_term_re == mutant_probe_term_re && orig_probe_term_im == mutant_probe_term_im;
    reg  even_same = 1'b1;
    reg  odd_same = 1'b1;

    always @(posedge clk_main) begin
        if ((accumulate_orig && !odd_orig) || (accumulate_mutant && !odd_mutant)) begin
            even_same <= accumulate_orig && !odd_orig && accumulate_mutant && !odd_mutant
                         && first_orig == first_mutant && same_term && (first_orig || even_same);
        end
        if ((accumulate_orig && odd_orig) || (accumulate_mutant && odd_mutant)) begin
            odd_same <= accumulate_orig && odd_orig && accumulate_mutant && odd_mutant
                        && first_orig == first_mutant && same_term && (first_orig || odd_same);
        end
    end

    always @* begin
        if (even_same) begin
            assert (orig_probe_even_re == mutant_probe_even_re && orig_probe_even_im == mutant_probe_even_im);
        end
        if (odd_same) begin
            assert (orig_probe_odd_re == mutant_probe_odd_re && orig_probe_odd_im == mutant_probe_odd_im);
        end
    end

    // While the pulse runs, both copies read and steer alike, and the lanes
    // hold the same sums from the first full group until the last capture
    always @* begin
        if (orig_probe_running) begin
            assert (orig_probe_phase == mutant_probe_phase);
            assert (orig_probe_read_count == mutant_probe_read_count);
        end
        if ((orig_probe_active && orig_probe_sample_count >= 14'd3) || orig_probe_strobe || orig_probe_capture) begin
            assert (even_same && odd_same);
        end
    end
endmodule
