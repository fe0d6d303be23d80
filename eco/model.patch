--- a/model/lambro_model.py
+++ b/model/lambro_model.py
@@ -10,6 +10,7 @@
 PART_BEAMS = 2 * LANES
 BEAMS = PARTITIONS * PART_BEAMS
 MAX_PULSES = 16
+MAX_ABANDONED = 15
 MASK32 = 0xFFFFFFFF
 UNITY_EQ = 0x400
 
@@ -111,6 +112,7 @@
         self.dropped = 0
         self.protocol_errors = 0
         self.config_errors = 0
+        self.abandoned = 0
 
     # counters
 
@@ -209,6 +211,7 @@
         if first:
             if self.dwell is not None:
                 self._protocol_error()
+                self.abandoned = min(MAX_ABANDONED, self.abandoned + 1)
             self.dwell = Dwell(self.gate_count, self.steering_set)
         elif self.dwell is None:
             self.dropped = min(255, self.dropped + 1)
@@ -332,6 +335,7 @@
         status = (self.closed
                   | dwell.pulses << 8
                   | int(dwell.forced) << 16
+                  | self.abandoned << 20
                   | (dwell.gates & 0xFF) << 24
                   | dwell.steering_set << 32
                   | self.dropped << 40
@@ -341,6 +345,7 @@
         self.dropped = 0
         self.protocol_errors = 0
         self.config_errors = 0
+        self.abandoned = 0
 
 
 def run(events):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -127,6 +127,8 @@
     for beat in beats:
         if beat is None:
             model.idle()
+        elif beat == "reset":
+            model.reset()
         else:
             model.beat(True, *beat)
     return [word for word in model.finish() if word[1]]
@@ -146,6 +148,47 @@
 check("abandoned dwell sends nothing", len(status), 1)
 check("abandon is a protocol error", status[0][0] >> 48 & 0xFF, 1)
 
+
+# abandoned dwells, status bits 23:20
+
+def abandoned(word):
+    return word[0] >> 20 & 0xF
+
+
+status = status_after(pulse(1, 1) + pulse(1, 0) + pulse(0, 1))
+check("no abandon", [abandoned(word) for word in status], [0, 0])
+check("bits 19:17 zero", status[0][0] >> 17 & 7, 0)
+
+status = status_after(pulse(1, 0) + pulse(1, 1) + pulse(1, 1))
+check("one abandon", [abandoned(word) for word in status], [1, 0])
+check("one abandon, other fields", status[0][0] & 0xFFFFFFFF, 0x01100101)
+
+for count in (14, 15, 16, 17):
+    status = status_after(pulse(1, 0) * count + pulse(1, 1))
+    check("%d abandons" % count, abandoned(status[0]), min(count, 15))
+    check("%d abandons, protocol errors" % count, status[0][0] >> 48 & 0xFF, count)
+    check("%d abandons, gate count" % count, status[0][0] >> 24 & 0xFF, 1)
+
+beats = pulse(1, 0)
+for _ in range(14):
+    beats += pulse(0, 0)
+status = status_after(beats + pulse(1, 0) + pulse(0, 1))
+check("abandon as 16th pulse", abandoned(status[0]), 1)
+check("abandon as 16th pulse, pulses and limit", status[0][0] >> 8 & 0x1FF, 2)
+check("abandon as 16th pulse, protocol errors", status[0][0] >> 48 & 0xFF, 1)
+
+beats = pulse(1, 0) + pulse(1, 0) + pulse(0, 1) + pulse(1, 0) + pulse(1, 1)
+status = status_after(beats)
+check("abandon after a status word", [abandoned(word) for word in status], [1, 1])
+
+gates_one = [(CONFIG, 32), (CONFIG, 1), (END, 0)]
+status = status_after(pulse(1, 1) + pulse(1, 0) + pulse(1, 0) + ["reset"] + gates_one + pulse(1, 1))
+check("reset clears abandons", [abandoned(word) for word in status], [0, 0])
+check("reset clears the dwell count", status[1][0] & 0xFF, 1)
+
+status = status_after(pulse(1, 0) + pulse(1, 0) + ["reset"] + gates_one + pulse(1, 0) + pulse(1, 1))
+check("open dwell at reset not abandoned", abandoned(status[0]), 1)
+
 beats = pulse(1, 0) + [(CONFIG, 32), (CONFIG, 0), (END, 0), (CONFIG, 32), (CONFIG, 129), (END, 0),
                        (CONFIG, 3 << 46), (CONFIG, 0), (END, 0), (CONFIG, 34), (CONFIG, 0),
                        (END, 0)] + pulse(0, 1)
