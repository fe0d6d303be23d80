// Output merge. When u_beam0 has a gate record waiting, we read the records
// of u_beam0 to u_beam3 in turn, one word per clk_qtr cycle, staying on a
// partition while its rec_valid is high. After the record of a dwell's last
// gate the status word follows with out_last, as soon as the deframer has
// taken that dwell's status. Each read is planned at the clk_half edge in the
// middle of a clk_qtr cycle, so rec_req is high only in the half cycle that
// ends at the clk_qtr edge taking the word.

module dbf_merge (
    input  logic             clk_half,
    input  logic             clk_qtr,
    input  logic             rst_half_n,
    input  logic             rst_qtr_n,

    input  logic [3:0]       rec_valid,
    input  logic [3:0]       rec_last,
    input  logic [3:0][63:0] rec_data,
    output logic [3:0]       rec_req,

    input  logic             status_ready,
    input  logic [63:0]      status_word,
    output logic             status_taken,

    output logic [63:0]      out_data,
    output logic             out_valid,
    output logic             out_last
);

    logic       late;
    logic       busy;
    logic [1:0] part;
    logic       dwell_end;
    logic       status_due;
    logic       take;
    logic [1:0] take_part;

    // Next word to read
    // A partition's rec_valid falls at the edge that takes its last word, so
    // at the following middle edge it tells whether to stay or move on.
    logic       group_start;
    logic       stay;
    logic       move;
    logic       group_done;
    logic       take_now;
    logic [1:0] part_now;
    logic       status_now;

    assign group_start = ~late & ~busy & ~status_due & rec_valid[0];
    assign stay = ~late & busy & rec_valid[part];
    assign move = ~late & busy & ~rec_valid[part] & (part != 2'd3) & rec_valid[part + 2'd1];
    assign group_done = ~late & busy & ~rec_valid[part] & (part == 2'd3);
    assign take_now = group_start | stay | move;
    assign part_now = group_start ? 2'd0 : part + {1'b0, move};
    assign status_now = ~late & (status_due | (group_done & dwell_end));

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            late <= 1'b0;
            busy <= 1'b0;
            part <= 2'd0;
            dwell_end <= 1'b0;
            status_due <= 1'b0;
            take <= 1'b0;
            take_part <= 2'd0;
            status_taken <= 1'b0;
            rec_req <= 4'd0;
        end else begin
            late <= ~late;
            busy <= group_start | (busy & ~group_done);
            part <= part_now;
            take <= take_now;
            take_part <= part_now;
            rec_req <= take_now ? (4'd1 << part_now) : 4'd0;
            status_taken <= status_now & status_ready;
            status_due <= (status_due | (group_done & dwell_end)) & ~(status_now & status_ready);
            if (group_start) begin
                dwell_end <= rec_last[0];
            end
        end
    end

    // Output registers
    always_ff @(posedge clk_qtr) begin
        out_valid <= rst_qtr_n & (take | status_taken);
        out_last <= rst_qtr_n & status_taken;
        if (status_taken) begin
            out_data <= status_word;
        end else if (take) begin
            out_data <= rec_data[take_part];
        end else begin
            out_data <= 64'd0;
        end
    end

endmodule
