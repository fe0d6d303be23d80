// Broadcast register for one partition, placed next to its pins

module dbf_broadcast (
    input  logic        clk_half,
    input  logic        rst_half_n,

    input  logic        in_valid,
    input  logic [23:0] in_sample,
    input  logic [4:0]  in_stream,
    input  logic        in_start,
    input  logic        in_first,
    input  logic        in_last,
    input  logic [2:0]  in_set,
    input  logic [7:0]  in_gates,
    input  logic        in_cfg_valid,
    input  logic        in_cfg_target,
    input  logic [8:0]  in_cfg_addr,
    input  logic [47:0] in_cfg_data,

    output logic        bcast_valid,
    output logic [23:0] bcast_sample,
    output logic [4:0]  bcast_stream,
    output logic        bcast_start,
    output logic        bcast_first,
    output logic        bcast_last,
    output logic [2:0]  bcast_set,
    output logic [7:0]  bcast_gates,
    output logic        cfg_valid,
    output logic        cfg_target,
    output logic [8:0]  cfg_addr,
    output logic [47:0] cfg_data
);

    // Each partition has its own copy; keep stops synthesis from sharing the
    // four copies.
    (* keep *) logic        valid_q;
    (* keep *) logic [23:0] sample_q;
    (* keep *) logic [4:0]  stream_q;
    (* keep *) logic        start_q;
    (* keep *) logic        first_q;
    (* keep *) logic        last_q;
    (* keep *) logic [2:0]  set_q;
    (* keep *) logic [7:0]  gates_q;
    (* keep *) logic        cfg_valid_q;
    (* keep *) logic        cfg_target_q;
    (* keep *) logic [8:0]  cfg_addr_q;
    (* keep *) logic [47:0] cfg_data_q;

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            valid_q <= 1'b0;
            start_q <= 1'b0;
            cfg_valid_q <= 1'b0;
        end else begin
            valid_q <= in_valid;
            start_q <= in_start;
            cfg_valid_q <= in_cfg_valid;
        end
    end

    always_ff @(posedge clk_half) begin
        sample_q <= in_sample;
        stream_q <= in_stream;
        first_q <= in_first;
        last_q <= in_last;
        set_q <= in_set;
        gates_q <= in_gates;
        cfg_target_q <= in_cfg_target;
        cfg_addr_q <= in_cfg_addr;
        cfg_data_q <= in_cfg_data;
    end

    assign bcast_valid = valid_q;
    assign bcast_sample = sample_q;
    assign bcast_stream = stream_q;
    assign bcast_start = start_q;
    assign bcast_first = first_q;
    assign bcast_last = last_q;
    assign bcast_set = set_q;
    assign bcast_gates = gates_q;
    assign cfg_valid = cfg_valid_q;
    assign cfg_target = cfg_target_q;
    assign cfg_addr = cfg_addr_q;
    assign cfg_data = cfg_data_q;

endmodule
