12: run 11's sources rebuilt from a clean clone on a new machine
================================================================

.. image:: img/lambro_dbf_12.png
   :width: 600

Run 12's top with its four partitions, drawn from the merged GDS of
``make handoff`` by ``scripts/top_picture.py``. Run 11's build folder was
lost with its machine before the top's release run and the hand-off ended
(see run 11's record). This run builds the same flow again with ``make
signoff`` from an empty build folder of a clean clone of main at commit
``3d8e754``, which differs from run 11's ``41f4608`` only in ``runs/``
and in ``REPORT_RUN`` (12), at the Makefile's eight threads on a new
machine of the same kind (15 cores, 47 GB). ``make signoff`` was called
once and ended with status 0.

Both record runs wrote ``runs/signoff.csv`` back unchanged: every recorded
figure of both levels is the one run 11 recorded, and the partition's
layout picture made by this run is byte for byte run 11's
(``img/beam_part_11.png``). The ECO summaries (``reports/12/*_5_3_*.json.txt``)
read the same round figures as run 11's.

Timeline
--------

Times are UTC on 2026-12-22, from ``build/checks/timeline.txt`` and the
stage stamps and logs of the build folder.

========================  ==========  =========================================================
Step                      Start       Minutes
========================  ==========  =========================================================
RTL checks                05:49       0.3 (four-state, input latency, each reset alone)
Partition synthesis       05:49       1.9
Floorplan to placement    05:51       4.3
Tree                      05:55       7.7
Routing                   06:03       34.5 (155 input diodes)
ECO, functional           06:38       40.1 (two rounds)
ECO, shift                07:18       22.8 (one round)
Final and views           07:41       2.4 (views one corner a session)
Partition sign-off        07:44       34.4 (SIGNOFF PASS)
Top build                 07:44       60.8 (placement 6.5, tree 5.8, routing 13.2, ECO 20.1 and 13.5)
Own checks beside it      08:45       31.3 (hold-buffer area, scan shift 9.6, hold-buffer report, strict antenna deck 21.5)
Top sign-off              08:45       34.5 (SIGNOFF PASS)
Flat checks               09:19       7.3 (flat timing, flat clocks, crossing skew, two at a time)
Whole run                 05:49       217 (``make signoff`` ended with status 0 at 09:26:35)
========================  ==========  =========================================================

The partition's release run (``make release-beam_part``) ran beside the
top's build from 08:20; the top's release run and ``make handoff`` ran
side by side after ``make signoff`` ended.

Partition
---------

The full run (six jobs, ``reports/12/beam_part_signoff.txt``) passed 29
checks, drc (2,059 s) and lvs among them.

=====================================  =====================================================
Partition figure                       Run 12 (the same as run 11)
=====================================  =====================================================
Setup, func, slow                      +0.176 ns, ``rst_half_n`` to ``u_correct/count[4]``
Hold, func, fast                       +0.080 ns, into ``u_correct/u_store/u_macro/A_DIN[55]``
Hold, shift, fast                      +0.054 ns, ``cfg_data[9]`` to ``u_weights/u_store/write_data[9]``
Setup, shift, slow                     +22.225 ns
Static IR drop                         0.069% (VDD), 0.074% (VSS)
Power, workload, typical               20.25 mW
Cell area                              563,954 um2 (utilization 57.42%)
Mutants                                26 of 30, 18 of 20 in control logic
Input diodes                           155 at routing, 115 and 29 in the functional ECO, 20 in shift
Verdict                                SIGNOFF PASS
=====================================  =====================================================

The functional ECO's first round left setup at -0.395 ns (slow, clk_half)
after hold repair and its second sized it back to +0.132 ns on the flow's
extraction, as in run 11 (``reports/12/beam_part_5_3_eco.json.txt``).

Top
---

The full run (eight jobs, ``reports/12/lambro_dbf_signoff.txt``) passed 30
checks: drc (2,035 s), lvs, IR (0.107%), electrical 19 of 19, and
``levels``, which reads the partition's run. Setup is +0.980 ns (func,
slow, the reset register into ``u_beam1``'s ``rst_half_n``), hold
+0.084 ns at the fast corner in both modes (``u_deframer/snapshot1[14]``
to ``out_data[10]``), shift setup +24.460 ns, power 90.53 mW under the
workload at the typical corner, and 28 of 30 mutants caught (20 of 20 in
control logic).

Flat across both levels (own checks ``flat-timing`` and
``clock-skew-flat``, ``reports/12/lambro_dbf_clocks_*.txt``):

===========================  ======================================================
Flat figure                  Run 12
===========================  ======================================================
Func setup, slow             +0.280 ns (``u_beam3/g_lane[0].u_lane/product_ir[22]``)
Func hold, fast              +0.078 ns (``u_beam2/u_weights/u_store/write_data[18]``)
Shift hold, fast             +0.078 ns (the same endpoint)
Insertion, slow              4.730, 4.501, 4.474 ns (clk_main, clk_half, clk_qtr)
Insertion, fast              2.057, 1.972, 1.910 ns
Skew, slow                   0.437, 0.495, 0.389 ns
Skew, fast                   0.229, 0.238, 0.162 ns
Crossing skew, slow / fast   0.434 / 0.246 ns (``u_beam0``, clk_main to clk_half)
Partition clock pins         0.095 ns slow (``u_beam0``), 0.061 ns fast
Mean arrival, slow           4.670, 4.253, 4.266 ns
Mean arrival, fast           2.022, 1.850, 1.828 ns
===========================  ======================================================

The mean arrivals over every flop of each clock, both levels linked flat,
were made after the run by ``make clock-means`` (``scripts/clock_means.tcl``,
``reports/12/clock_means.txt``) on this run's sign-off netlists and
parasitics.

Own checks
----------

Inside ``make signoff`` every own check passed: four-state, input
latency, each reset alone, partition utilization (57.42%), hold-buffer
area, scan shift, the strict antenna deck on the merged top GDS (no net
over 200, ``reports/12/antenna_strict.txt``), flat timing, flat clocks,
crossing skew (``reports/12/crossing_skew.txt``) and the hold-buffer
report (``reports/12/hold_buffer_area.txt``).

Release runs and hand-off
-------------------------

With ``runs/signoff.csv`` as committed (unchanged by this run's record
runs), each level was run again with the release bars (``make release``:
``signoff run --release``), each in a folder of its own.

===========  ==========  ==========================================================
Level        Start       Verdict
===========  ==========  ==========================================================
beam_part    08:20       SIGNOFF PASS (30 passed, record 15 of 15 among them)
lambro_dbf   09:36       SIGNOFF PASS (31 passed, record among them)
===========  ==========  ==========================================================

``make handoff`` built every view from the pair in the clone beside the
top's release run: 31 files listed in ``MANIFEST.txt``, and its manifest,
GDS, read-back and timing checks passed.

Still open
----------

- The ECO's closing ``repair_design`` on the placement estimate can leave
  a round worse than it found it (-0.395 ns after the partition's first
  round here), judged only by the next round's extraction.
- Input diodes stand up to 72 um from the gate they were placed for, where
  the detailed placer moved them (read from run 11's partition, which this
  run reproduced); the strict deck passes.
- The detour buffers still leave 45 of the partition's port nets to the
  final stage to rename.
- The strict antenna check names the kit's antenna deck in two places
  (``mk/antenna.mk`` and ``scripts/antenna_strict.py``).
