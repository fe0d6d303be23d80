--- a/rtl/dbf_deframer.sv
+++ b/rtl/dbf_deframer.sv
@@ -45,7 +45,10 @@
     localparam logic [1:0] TARGET_WEIGHTS = 2'd1;
     localparam logic [1:0] TARGET_CORRECTION = 2'd2;
 
+    // The ECO's field leads the struct, so that the other fields keep their
+    // bits and their registers keep their names.
     typedef struct packed {
+        logic [3:0] abandoned;
         logic [7:0] config_errors;
         logic [7:0] proto_errors;
         logic [7:0] dropped;
@@ -62,6 +65,10 @@
         return sum[8] ? 8'hff : sum[7:0];
     endfunction
 
+    function automatic logic [3:0] count_abandon(input logic [3:0] count, input logic event_now);
+        return (event_now & (count != 4'hf)) ? count + 4'd1 : count;
+    endfunction
+
     // Input register
     logic        beat_valid;
     logic [1:0]  beat_type;
@@ -103,6 +110,7 @@
     logic [7:0]  drop_count;
     logic [7:0]  proto_count;
     logic [7:0]  config_count;
+    logic [3:0]  abandon_count;
     logic [1:0]  snap_write_ptr;
     logic [1:0]  snap_read_ptr;
 
@@ -294,6 +302,7 @@
             drop_count <= 8'd0;
             proto_count <= 8'd0;
             config_count <= 8'd0;
+            abandon_count <= 4'd0;
             snap_write_ptr <= 2'd0;
             snap_read_ptr <= 2'd0;
         end else begin
@@ -301,6 +310,7 @@
             drop_count <= count_up(snap_take ? 8'd0 : drop_count, {1'b0, header_start & header_drop});
             proto_count <= count_up(snap_take ? 8'd0 : proto_closed, proto_events);
             config_count <= count_up(snap_take ? 8'd0 : config_count, {1'b0, config_error});
+            abandon_count <= count_abandon(snap_take ? 4'd0 : abandon_count, proto_abandon);
             snap_write_ptr <= snap_write_ptr + {1'b0, snap_take};
             snap_read_ptr <= snap_read_ptr + {1'b0, snap_pop};
         end
@@ -320,6 +330,7 @@
     assign snap_next.proto_errors = proto_closed;
     assign snap_next.dropped = drop_count;
     assign snap_next.closed = dwell_total + 8'd1;
+    assign snap_next.abandoned = abandon_count;
     assign snap_next.pulses = dwell_pulses;
     assign snap_next.limit = pulse_limit;
     assign snap_next.gates = dwell_gates;
@@ -349,7 +360,7 @@
 
     assign snap_head = snap_read_ptr[0] ? snapshot1 : snapshot0;
     assign status_ready = (snap_read_ptr != snap_write_ptr);
-    assign status_word = {snap_head.config_errors, snap_head.proto_errors, snap_head.dropped, 5'd0, snap_head.set, snap_head.gates, 7'd0, snap_head.limit, 3'd0, snap_head.pulses, snap_head.closed};
+    assign status_word = {snap_head.config_errors, snap_head.proto_errors, snap_head.dropped, 5'd0, snap_head.set, snap_head.gates, snap_head.abandoned, 3'd0, snap_head.limit, 3'd0, snap_head.pulses, snap_head.closed};
 
     // Serializer
     logic late;
