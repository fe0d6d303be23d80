--- a/tb/lambro_dbf_tb.sv
+++ b/tb/lambro_dbf_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench, driven from tests/cases/<test>_in.hex
+// Self-checking top-level testbench, driven from build/eco/src/tests/cases/<test>_in.hex
 
 `timescale 1ns/1ps
 
@@ -9,6 +9,7 @@
     localparam int MAX_REPORTS = 8;
     localparam int TAIL_CYCLES = 128;
     localparam real DRIVE_DELAY_NS = 3.0;
+    localparam string CASES = "build/eco/src/tests/cases";
 
     localparam logic [3:0] OP_BEAT = 4'h0;
     localparam logic [3:0] OP_IDLE = 4'h1;
@@ -108,11 +109,11 @@
             stimulus[i] = '0;
         for (int i = 0; i < EXPECTED_DEPTH; i++)
             expected[i] = {1'b0, 64'hBAD0_BAD0_BAD0_BAD0};
-        $readmemh($sformatf("tests/cases/%s_in.hex", test_name), stimulus);
-        $readmemh($sformatf("tests/cases/%s_out.hex", test_name), expected);
+        $readmemh($sformatf("%s/%s_in.hex", CASES, test_name), stimulus);
+        $readmemh($sformatf("%s/%s_out.hex", CASES, test_name), expected);
 
         if (stimulus[0][63:60] != OP_HEADER) begin
-            $display("BENCH FAIL tests/cases/%s_in.hex is missing or has no header", test_name);
+            $display("BENCH FAIL %s/%s_in.hex is missing or has no header", CASES, test_name);
             $finish;
         end
         watchdog_cycles = int'(stimulus[0][59:32]);
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -538,9 +538,66 @@
     return case
 
 
+def abandoned_dwells():
+    case = Case("abandoned_dwells", 112)
+    setup(case, [6], 1, 6)
+
+    # None, with other protocol errors and a dropped pulse. A first-pulse
+    # header inside a pulse is a zero sample and abandons nothing.
+    case.beat(END, 0)
+    case.beat(SAMPLE, case.rng.getrandbits(48))
+    case.pulse(False, False, 1)
+    case.pulse(True, False, 1, changes={5: (0, SAMPLE, 0), 9: (1, HEADER, 1)})
+    case.pulse(False, True, 1)
+
+    # one, then none again
+    case.pulse(True, False, 1)
+    case.dwell(2, 1)
+    case.dwell(1, 1)
+
+    # 15 and 17 abandons, read as 15 while protocol errors go on
+    for count in (15, 17):
+        for _ in range(count + 1):
+            case.pulse(True, False, 1)
+        case.pulse(False, True, 1)
+
+    # a first-pulse header as the 16th pulse abandons a dwell of 15
+    case.gates_and_set(2, 6)
+    case.pulse(True, False, 2)
+    for _ in range(14):
+        case.pulse(False, False, 2)
+    case.pulse(True, False, 2)
+    case.pulse(False, True, 2)
+
+    # Abandon while the previous status word waits to leave. The word leaves
+    # 38 beats after the beat that takes it, and the earliest abandon comes
+    # 65 beats after that one, so we abandon as early as we can, with no end
+    # beats and each header right after the last sample.
+    case.gates_and_set(1, 6)
+    case.dwell(1, 1)
+    case.pulse(True, False, 1)
+    case.pulse(True, True, 1)
+    case.pulse(True, True, 1, end=False)
+    case.pulse(True, False, 1, end=False)
+    case.pulse(True, True, 1)
+    case.drain()
+
+    # reset between an abandon and the next status word
+    case.pulse(True, False, 1)
+    case.pulse(True, False, 1)
+    case.reset(4, delay=2)
+    case.gates_and_set(1, 6)
+    case.dwell(1, 1)
+
+    # the abandoning header has the last bit
+    case.pulse(True, False, 1)
+    case.pulse(True, True, 1)
+    return case
+
+
 RUNS = [workload, reset_short, reset_traffic, phase_align, dwell_boundary,
         config_after_end, config_in_pulse, gates_1, gates_128, dwell_limits,
-        change_in_dwell]
+        change_in_dwell, abandoned_dwells]
 
 
 def main():
