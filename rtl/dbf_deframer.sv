// Input register, beat parsing and serializer. On clk_qtr we frame the
// pulses, track the open dwell, decode configuration packets and keep
// the status counters and the snapshots of closed dwells. On clk_half each
// beat in the input register is split into its two streams, the even one in
// the first half cycle of the beat and the odd one in the second, and pulse
// starts and configuration writes leave in the first half cycle.

module dbf_deframer (
    input  logic        clk_qtr,
    input  logic        clk_half,
    input  logic        rst_qtr_n,
    input  logic        rst_half_n,
    input  logic        scan_en,

    input  logic [47:0] in_data,
    input  logic [1:0]  in_type,
    input  logic        in_valid,

    output logic        sample_valid,
    output logic [4:0]  sample_stream,
    output logic [23:0] sample_data,
    output logic        coef_write,
    output logic        pulse_start,
    output logic [3:0]  cfg_valid,

    output logic        pulse_first,
    output logic        pulse_last,
    output logic [2:0]  dwell_set,
    output logic [7:0]  dwell_gates,
    output logic        cfg_target,
    output logic [8:0]  cfg_addr,
    output logic [47:0] cfg_data,

    input  logic        status_taken,
    output logic        status_ready,
    output logic [63:0] status_word
);

    localparam logic [1:0] BEAT_SAMPLE = 2'b00;
    localparam logic [1:0] BEAT_HEADER = 2'b01;
    localparam logic [1:0] BEAT_CONFIG = 2'b10;
    localparam logic [1:0] BEAT_END = 2'b11;

    localparam logic [1:0] TARGET_REGISTERS = 2'd0;
    localparam logic [1:0] TARGET_WEIGHTS = 2'd1;
    localparam logic [1:0] TARGET_CORRECTION = 2'd2;

    // The abandoned count leads the struct instead of taking its status word
    // place, so the other fields keep the snapshot bits (48:0) and register
    // names that release 1.1's netlist has.
    typedef struct packed {
        logic [3:0] abandoned;
        logic [7:0] config_errors;
        logic [7:0] proto_errors;
        logic [7:0] dropped;
        logic [7:0] closed;
        logic [4:0] pulses;
        logic       limit;
        logic [7:0] gates;
        logic [2:0] set;
    } snapshot_t;

    function automatic logic [7:0] count_up(input logic [7:0] count, input logic [1:0] events);
        logic [8:0] sum;
        sum = {1'b0, count} + {7'd0, events};
        return sum[8] ? 8'hff : sum[7:0];
    endfunction

    function automatic logic [3:0] count_abandon(input logic [3:0] count, input logic event_now);
        return (event_now & (count != 4'hf)) ? count + 4'd1 : count;
    endfunction

    // Input register
    logic        beat_valid;
    logic [1:0]  beat_type;
    logic [47:0] beat_data;

    always_ff @(posedge clk_qtr) begin
        beat_valid <= rst_qtr_n & in_valid;
        beat_type <= in_type;
        beat_data <= in_data;
    end

    logic is_sample;
    logic is_header;
    logic is_config;
    logic is_end;

    assign is_sample = beat_valid & (beat_type == BEAT_SAMPLE);
    assign is_header = beat_valid & (beat_type == BEAT_HEADER);
    assign is_config = beat_valid & (beat_type == BEAT_CONFIG);
    assign is_end = beat_valid & (beat_type == BEAT_END);

    // Control state
    logic        in_pulse;
    logic        end_due;
    logic        close_due;
    logic [12:0] beat_count;
    logic [6:0]  pulse_final_gate;
    logic        pulse_kept;
    logic        pulse_limit;
    logic        dwell_open;
    logic [4:0]  dwell_pulses;
    logic [7:0]  gate_count;
    logic [2:0]  steer_set;
    logic        packet_open;
    logic [1:0]  packet_target;
    logic [3:0]  packet_mask;
    logic [9:0]  packet_addr;
    logic [7:0]  dwell_total;
    logic [7:0]  drop_count;
    logic [7:0]  proto_count;
    logic [7:0]  config_count;
    logic [3:0]  abandon_count;
    logic [1:0]  snap_write_ptr;
    logic [1:0]  snap_read_ptr;

    // Pulse framing
    // A dropped pulse has no dwell to give its length, so it ends at its own
    // end beat, or at the gate count register's length if that comes first.
    logic final_slot;
    logic drop_end;
    logic slot_zero;
    logic end_missing;
    logic open_beat;

    assign final_slot = in_pulse & (beat_count == {pulse_final_gate, 6'h3f});
    assign drop_end = in_pulse & ~pulse_kept & is_end;
    assign slot_zero = in_pulse & ~is_sample & ~drop_end;

    // After the final sample, a beat other than an end counts an error and
    // is then handled like any beat between pulses.
    assign end_missing = ~in_pulse & end_due & beat_valid & ~is_end;
    assign open_beat = ~in_pulse & beat_valid & ~(end_due & is_end);

    // A dwell's status is taken at the first beat after its last sample,
    // normally the end beat. Its counts include that beat's missing-end error
    // and nothing later, whenever the word itself leaves.
    logic snap_take;

    assign snap_take = close_due & ~in_pulse & beat_valid;

    // Header decode
    logic       header_start;
    logic       header_first;
    logic       header_last;
    logic       header_drop;
    logic       header_limit;
    logic       header_abandon;
    logic [7:0] header_gates;

    assign header_start = open_beat & is_header;
    assign header_first = beat_data[0];
    assign header_last = beat_data[1];
    assign header_drop = ~header_first & ~dwell_open;
    assign header_limit = ~header_first & dwell_open & (dwell_pulses == 5'd15);
    assign header_abandon = header_first & dwell_open;
    assign header_gates = (header_first | header_drop) ? gate_count : dwell_gates;

    // Configuration decode
    logic packet_header;
    logic packet_write;
    logic packet_abort;
    logic gate_value_ok;
    logic register_ok;
    logic weight_ok;
    logic correction_ok;
    logic coef_write_next;
    logic gates_write;
    logic set_write;
    logic part_write;
    logic config_error;

    assign packet_header = open_beat & is_config & ~packet_open;
    assign packet_write = open_beat & is_config & packet_open;
    assign packet_abort = open_beat & packet_open & (is_header | is_sample);
    assign gate_value_ok = (beat_data[7:0] != 8'd0) & (beat_data[7:0] <= 8'd128);
    assign register_ok = (packet_target == TARGET_REGISTERS) & (packet_addr < 10'd34) & ((packet_addr != 10'd32) | gate_value_ok);
    assign weight_ok = (packet_target == TARGET_WEIGHTS) & ~packet_addr[9];
    assign correction_ok = (packet_target == TARGET_CORRECTION) & (packet_addr < 10'd128);
    assign coef_write_next = packet_write & (packet_target == TARGET_REGISTERS) & (packet_addr < 10'd32);
    assign gates_write = packet_write & register_ok & (packet_addr == 10'd32);
    assign set_write = packet_write & register_ok & (packet_addr == 10'd33);
    assign part_write = packet_write & (weight_ok | correction_ok);
    assign config_error = packet_write & ~(register_ok | weight_ok | correction_ok);

    // Event counts
    // At most two protocol errors come from one beat, for example a sample
    // beat that interrupts a packet.
    logic       proto_framing;
    logic       proto_stray;
    logic       proto_abandon;
    logic [1:0] proto_events;
    logic [7:0] proto_closed;
    logic       snap_pop;

    assign proto_framing = slot_zero | packet_abort;
    assign proto_stray = open_beat & (is_sample | (is_end & ~packet_open));
    assign proto_abandon = header_start & header_abandon;
    assign proto_events = {1'b0, proto_framing} + {1'b0, proto_stray} + {1'b0, proto_abandon};
    assign proto_closed = count_up(proto_count, {1'b0, end_missing});
    assign snap_pop = status_taken & status_ready;

    // Pulse and dwell state
    always_ff @(posedge clk_qtr) begin
        if (!rst_qtr_n) begin
            in_pulse <= 1'b0;
            end_due <= 1'b0;
            close_due <= 1'b0;
            dwell_open <= 1'b0;
        end else if (in_pulse) begin
            in_pulse <= ~(final_slot | drop_end);
            end_due <= final_slot & ~drop_end;
            close_due <= final_slot & pulse_kept & pulse_last;
        end else begin
            if (beat_valid) begin
                end_due <= 1'b0;
                close_due <= 1'b0;
            end
            if (header_start) begin
                in_pulse <= 1'b1;
                if (header_first) begin
                    dwell_open <= ~header_last;
                end else if (dwell_open) begin
                    dwell_open <= ~(header_last | header_limit);
                end
            end
        end
    end

    always_ff @(posedge clk_qtr) begin
        if (in_pulse) begin
            beat_count <= beat_count + 13'd1;
        end else begin
            beat_count <= 13'd0;
        end
    end

    always_ff @(posedge clk_qtr) begin
        if (header_start) begin
            pulse_final_gate <= 7'(header_gates - 8'd1);
            pulse_kept <= ~header_drop;
            pulse_first <= header_first;
            pulse_last <= header_last | header_limit;
            pulse_limit <= header_limit & ~header_last;
        end
        if (header_start & header_first) begin
            dwell_pulses <= 5'd1;
            dwell_gates <= gate_count;
            dwell_set <= steer_set;
        end else if (header_start & dwell_open) begin
            dwell_pulses <= dwell_pulses + 5'd1;
        end
    end

    // Configuration packets and registers
    always_ff @(posedge clk_qtr) begin
        if (!rst_qtr_n) begin
            packet_open <= 1'b0;
            gate_count <= 8'd128;
            steer_set <= 3'd0;
        end else begin
            if (packet_header) begin
                packet_open <= 1'b1;
            end else if (open_beat & ~is_config) begin
                packet_open <= 1'b0;
            end
            if (gates_write) begin
                gate_count <= beat_data[7:0];
            end
            if (set_write) begin
                steer_set <= beat_data[2:0];
            end
        end
    end

    always_ff @(posedge clk_qtr) begin
        if (packet_header) begin
            packet_target <= beat_data[47:46];
            packet_mask <= beat_data[43:40];
            packet_addr <= {1'b0, beat_data[8:0]};
        end else if (packet_write & (packet_addr != 10'h3ff)) begin
            packet_addr <= packet_addr + 10'd1;
        end
    end

    // Write data for the partitions, held until the next write
    logic cfg_clock;

    clock_gate u_gate_cfg (
        .clk         (clk_qtr),
        .enable      (part_write),
        .test_enable (scan_en),
        .gated_clock (cfg_clock)
    );

    always_ff @(posedge cfg_clock) begin
        cfg_target <= packet_target[1];
        cfg_addr <= packet_addr[8:0];
        cfg_data <= beat_data;
    end

    // Status counters
    always_ff @(posedge clk_qtr) begin
        if (!rst_qtr_n) begin
            dwell_total <= 8'd0;
            drop_count <= 8'd0;
            proto_count <= 8'd0;
            config_count <= 8'd0;
            abandon_count <= 4'd0;
            snap_write_ptr <= 2'd0;
            snap_read_ptr <= 2'd0;
        end else begin
            dwell_total <= dwell_total + {7'd0, snap_take};
            drop_count <= count_up(snap_take ? 8'd0 : drop_count, {1'b0, header_start & header_drop});
            proto_count <= count_up(snap_take ? 8'd0 : proto_closed, proto_events);
            config_count <= count_up(snap_take ? 8'd0 : config_count, {1'b0, config_error});
            abandon_count <= count_abandon(snap_take ? 4'd0 : abandon_count, proto_abandon);
            snap_write_ptr <= snap_write_ptr + {1'b0, snap_take};
            snap_read_ptr <= snap_read_ptr + {1'b0, snap_pop};
        end
    end

    // Dwell snapshots
    // Two entries, so that a dwell of one pulse and one gate can close before
    // the previous dwell's status word has left.
    snapshot_t snap_next;
    snapshot_t snapshot0;
    snapshot_t snapshot1;
    snapshot_t snap_head;
    logic      snap_clock0;
    logic      snap_clock1;

    assign snap_next.config_errors = config_count;
    assign snap_next.proto_errors = proto_closed;
    assign snap_next.dropped = drop_count;
    assign snap_next.closed = dwell_total + 8'd1;
    assign snap_next.abandoned = abandon_count;
    assign snap_next.pulses = dwell_pulses;
    assign snap_next.limit = pulse_limit;
    assign snap_next.gates = dwell_gates;
    assign snap_next.set = dwell_set;

    clock_gate u_gate_snap0 (
        .clk         (clk_qtr),
        .enable      (snap_take & ~snap_write_ptr[0]),
        .test_enable (scan_en),
        .gated_clock (snap_clock0)
    );

    clock_gate u_gate_snap1 (
        .clk         (clk_qtr),
        .enable      (snap_take & snap_write_ptr[0]),
        .test_enable (scan_en),
        .gated_clock (snap_clock1)
    );

    always_ff @(posedge snap_clock0) begin
        snapshot0 <= snap_next;
    end

    always_ff @(posedge snap_clock1) begin
        snapshot1 <= snap_next;
    end

    assign snap_head = snap_read_ptr[0] ? snapshot1 : snapshot0;
    assign status_ready = (snap_read_ptr != snap_write_ptr);
    assign status_word = {snap_head.config_errors, snap_head.proto_errors, snap_head.dropped, 5'd0, snap_head.set, snap_head.gates, snap_head.abandoned, 3'd0, snap_head.limit, 3'd0, snap_head.pulses, snap_head.closed};

    // Serializer
    logic late;

    always_ff @(posedge clk_half) begin
        if (!rst_half_n) begin
            late <= 1'b0;
            sample_valid <= 1'b0;
            coef_write <= 1'b0;
            pulse_start <= 1'b0;
            cfg_valid <= 4'd0;
        end else begin
            late <= ~late;
            sample_valid <= in_pulse & pulse_kept;
            coef_write <= ~late & coef_write_next;
            pulse_start <= ~late & header_start & ~header_drop;
            cfg_valid <= {4{~late & part_write}} & packet_mask;
        end
    end

    // The odd stream is taken at the clk_qtr edge that replaces the beat, so
    // the input register needs no second copy.
    always_ff @(posedge clk_half) begin
        if (late) begin
            sample_stream <= {beat_count[3:0], 1'b1};
            sample_data <= slot_zero ? 24'd0 : beat_data[47:24];
        end else begin
            sample_stream <= in_pulse ? {beat_count[3:0], 1'b0} : packet_addr[4:0];
            sample_data <= slot_zero ? 24'd0 : beat_data[23:0];
        end
    end

endmodule
