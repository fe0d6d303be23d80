// With both resets from the top's sequencer, the clk_half sequencer is idle
// at the first main edge out of rst_main_n, so the weight reads never resume
// there. The induction needs this stated, because a state that it starts from
// may have rst_main_n low for one cycle only.
always @* begin
    if (orig_probe_main_reset_seen && reset_main_n) begin
        assert (!orig_probe_active && !orig_probe_start_half);
    end
end
