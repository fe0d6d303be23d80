Runs
====

One row per run that decided something. Slack is at the slow corner in
functional mode, in ns; placement rows use ideal clocks and placement
parasitics. Overflow is the global-route estimate in gcells. Area is the
standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `01 <01-first-synthesis.rst>`_
     - ``fa6ab1d``
     - ``beam_part``
     - synthesis, LANES = 2 and 1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 510,000 and 382,000 (generic map)
   * - `02 <02-placement.rst>`_
     - ``ca2e7b4``
     - ``beam_part``
     - detailed placement
     - -0.334 (clk_half)
     - -0.461
     - not repaired
     - 1,837
     - not run
     - 499,125
   * - `02 <02-placement.rst>`_
     - ``ca2e7b4``
     - ``lambro_dbf``
     - detailed placement
     - -0.815 (clk_half)
     - -1.885
     - not repaired
     - 0
     - not run
     - 197,490
   * - `03 <03-partition-tree-and-route.rst>`_
     - after ``26d93c9``, not landed
     - ``beam_part``
     - global route
     - -0.133 (clk_main)
     - -0.266
     - +0.040 (fast)
     - 1,050
     - not run
     - 555,685
   * - `04 <04-partition-to-gds.rst>`_
     - ``2102722``
     - ``beam_part``
     - GDS, full sign-off run
     - +0.051 (clk_half, flow extraction); -0.003 in sign-off
     - 0
     - -0.215 (shift, slow)
     - 0
     - see run 04
     - 556,246
   * - `05 <05-top-to-gds.rst>`_
     - ``23c3e76``
     - ``lambro_dbf``
     - GDS, sign-off without drc and lvs
     - -0.311 (clk_half, views); -0.953 flat
     - -0.661
     - -0.231 (shift, slow)
     - 0
     - not run
     - 245,864
   * - `06 <06-repair-both-modes.rst>`_
     - ``708f276``
     - ``beam_part``
     - GDS, full sign-off run
     - +0.102 (clk_half, flow); +0.074 in sign-off
     - 0
     - +0.057 in sign-off, both modes
     - 0
     - pass
     - 560,062
   * - `06 <06-repair-both-modes.rst>`_
     - ``8c88216``
     - ``lambro_dbf``
     - GDS, sign-off runs of every check but mutants and record
     - +0.106 (clk_half, flow); +0.787 in sign-off; +0.108 flat
     - 0
     - +0.040 (flow, fast); +0.072 in sign-off
     - 0
     - see run 06
     - 270,353
   * - `07 <07-partition-signed-off-top-tree.rst>`_
     - ``880559e`` (repair), ``faf01b4``
     - ``beam_part``
     - GDS, full sign-off run: SIGNOFF PASS
     - +0.176 in sign-off
     - 0
     - +0.091 in sign-off, both modes
     - 0
     - pass
     - 562,820
   * - `07 <07-partition-signed-off-top-tree.rst>`_
     - ``54cd6e7``
     - ``lambro_dbf``
     - GDS, full sign-off run, stopped in drc's latch-up rules
     - +0.268 (clk_half, flow); +0.805 in sign-off; +0.428 flat
     - 0
     - +0.015 (flow, fast); +0.078 in sign-off, both modes
     - 0
     - 1 (M3.d, open as a tool limitation); latch-up rules not ended; run 08 counts none
     - 263,924
   * - `08 <08-top-recorded-clean-rebuild.rst>`_
     - ``54cd6e7`` (run 07's top, sign-off only)
     - ``lambro_dbf``
     - full sign-off run: SIGNOFF PASS
     - +0.805 in sign-off
     - 0
     - +0.078 in sign-off, both modes
     - 0
     - pass (4 h 16 min)
     - 263,924
   * - `08 <08-top-recorded-clean-rebuild.rst>`_
     - ``4a0298e``, shift stage of ``59217e1``
     - ``beam_part``
     - clean rebuild at eight threads, full sign-off run: SIGNOFF PASS
     - +0.102 (clk_half, flow); +0.177 in sign-off
     - 0
     - +0.077 (flow, fast); +0.086 in sign-off, both modes
     - 0
     - pass
     - 562,771
   * - `09 <09-release-make-signoff.rst>`_
     - ``93f0ea9`` to ``f2d2cc2`` (flow of ``9f729b1``), one ``make signoff``
     - ``beam_part``
     - clean clone at eight threads, GDS, full sign-off run: SIGNOFF FAIL (one capacitance pin, pending)
     - +0.239 (clk_main, flow); +0.239 in sign-off
     - 0
     - +0.080 (flow, fast); +0.072 in sign-off
     - 0
     - pass (42 min, latch-up part 20 min)
     - 563,284
   * - `09 <09-release-make-signoff.rst>`_
     - as above
     - ``lambro_dbf``
     - GDS around run 09's partition, full sign-off run: SIGNOFF FAIL on levels only
     - +0.553 (clk_half, flow); +1.028 in sign-off; +0.271 flat
     - 0
     - +0.081 (flow, fast); +0.081 in sign-off; -0.010 flat at scan_out[0]
     - 0
     - pass (36 min, latch-up part 23 min)
     - 263,516
   * - `10 <10-release-pair.rst>`_
     - ``4663e18`` to ``a465941`` (flow of ``4663e18``), one ``make signoff``
     - ``beam_part``
     - clean clone at eight threads, GDS, full sign-off run: SIGNOFF PASS; release run: SIGNOFF PASS
     - +0.240 (clk_main, flow); +0.241 in sign-off
     - 0
     - +0.080 (flow, fast); +0.070 in sign-off (shift)
     - 0
     - pass (2,188 s)
     - 563,409
   * - `10 <10-release-pair.rst>`_
     - as above
     - ``lambro_dbf``
     - GDS around run 10's partition, full sign-off run: SIGNOFF PASS; release run: SIGNOFF PASS
     - +0.276 (clk_half, flow); +0.753 in sign-off; +0.258 flat
     - 0
     - +0.079 (flow, fast); +0.079 in sign-off; +0.079 flat
     - 0
     - pass (2,253 s)
     - 264,175
   * - `11 <11-input-diodes.rst>`_
     - ``41f4608`` to ``8354baa`` (flow of ``41f4608``), one ``make signoff``
     - ``beam_part``
     - clean clone at eight threads, GDS, full sign-off run: SIGNOFF PASS; release run: SIGNOFF PASS
     - +0.132 (clk_half, flow, last ECO round); +0.176 in sign-off
     - 0
     - +0.080 (func) and +0.054 (shift) in sign-off, fast
     - 0
     - pass (2,146 s)
     - 563,954
   * - `11 <11-input-diodes.rst>`_
     - as above
     - ``lambro_dbf``
     - GDS around run 11's partition, full sign-off run: SIGNOFF PASS; release run cut off (machine replaced)
     - +0.980 in sign-off; +0.280 flat
     - 0
     - +0.084 (both modes) in sign-off, fast; +0.078 flat
     - 0
     - pass (2,032 s)
     - 265,280
   * - `12 <12-rebuild.rst>`_
     - ``3d8e754`` (flow of ``41f4608``), one ``make signoff`` on a new machine
     - ``beam_part``
     - clean clone at eight threads, GDS, full sign-off run: SIGNOFF PASS; release run: SIGNOFF PASS; figures as run 11's
     - +0.132 (clk_half, flow, last ECO round); +0.176 in sign-off
     - 0
     - +0.080 (func) and +0.054 (shift) in sign-off, fast
     - 0
     - pass (2,059 s)
     - 563,954
   * - `12 <12-rebuild.rst>`_
     - as above
     - ``lambro_dbf``
     - GDS around run 12's partition, full sign-off run: SIGNOFF PASS; release run: SIGNOFF PASS; hand-off built and read back
     - +0.980 in sign-off; +0.280 flat
     - 0
     - +0.084 (both modes) in sign-off, fast; +0.078 flat
     - 0
     - pass (2,035 s)
     - 265,280
   * - `13 <13-eco1.rst>`_
     - ``685c550``
     - both
     - release 1.1 rebuilt by one ``make signoff`` of a clean clone (114 min): SIGNOFF PASS at both levels, ``runs/signoff.csv`` unchanged
     - as run 12
     - 0
     - as run 12
     - 0
     - pass
     - as run 12
   * - `13 <13-eco1.rst>`_
     - ``7c2431b`` (ECO stage)
     - ``lambro_dbf_eco``
     - ECO 1 on release 1.1's routed top, repair and final stages, full sign-off run: SIGNOFF PASS (31 checks); own checks on the ECO'd pair pass
     - +0.690 in sign-off; +0.256 flat
     - 0
     - +0.084 (both modes) in sign-off, fast; +0.080 flat
     - 0
     - pass (1,314 s)
     - 267,183
   * - `14 <14-release-1.2.rst>`_
     - ``6509df7``
     - all three
     - release 1.2: one ``make signoff`` of a clean clone (149 min) builds release 1.1's pair and ECO 1 on its top; SIGNOFF PASS for ``beam_part``, ``lambro_dbf`` and ``lambro_dbf_eco``, ``runs/signoff.csv`` unchanged, every own check passing on both pairs
     - +0.690 in sign-off (ECO'd top); +0.256 flat
     - 0
     - +0.084 (both modes) in sign-off, fast; +0.080 flat
     - 0
     - pass
     - 267,183 (ECO'd top)
   * - `15 <15-release-2.0-trials.rst>`_
     - ``19fc0b8`` with ``d64a37b``'s changes
     - both (trials)
     - release 2.0 trials on copies of run 14's build: clock trees (partition to final, top to repair), flow weaknesses (partition from its tree), spare cells (partition to final)
     - partition +0.143 (clock trial); top +0.491 in repair
     - 0
     - partition +0.080, top +0.082, fast
     - 0
     - not run
     - 559,214 (partition, clock trial)
   * - `16 <16-release-2.0-build.rst>`_
     - ``d64a37b``
     - ``beam_part``
     - first ``make signoff`` of release 2.0: partition signed off (SIGNOFF PASS, 29 checks); stopped in the top's route stage (fixed in ``532b33a``); the top rebuilt on that partition (first repair round fixed in ``8dd1105``) signed off (SIGNOFF PASS, 30 checks), flat insertion at most 3.967 ns
     - +0.159 in sign-off
     - 0
     - +0.068 in sign-off, fast
     - 0
     - pass (sign-off)
     - 563,534 (partition)
   * - `17 <17-release-2.0.rst>`_
     - ``f7c7063``
     - both
     - release 2.0: the top's clock path two buffers shorter (trial on run 16's partition, then one ``make signoff`` of a clean clone, 1 h 46 min); SIGNOFF PASS for ``beam_part`` (29 checks) and ``lambro_dbf`` (30), every own check passing, ``make release`` SIGNOFF PASS at both levels; flat insertion at most 3.757 ns
     - +0.159 partition, +0.868 top in sign-off; +0.159 flat
     - 0
     - +0.068 partition, +0.081 top in sign-off, fast; +0.068 flat
     - 0
     - pass
     - 563,534 (partition), 269,491 (top)
   * - `18 <18-release-2.1.rst>`_
     - ``6b836b3``
     - both
     - release 2.1 build: spare flops hooked up at both levels (23 of 23, 14 of 14) and the views' clock-pin edge; partition SIGNOFF PASS (29 checks); the top's sign-off failed on one clock buffer with fanout 10 (fixed on main after it, not built); the route stage's antenna gate resize added after two stopped builds
     - +0.212 partition in sign-off
     - 0
     - +0.080 partition in sign-off, fast
     - 0
     - pass (partition)
     - partition 57.43% utilization
   * - `19 <19-release-2.1.rst>`_
     - ``3153727``
     - both
     - release 2.1: the partition's reads resume after a lone ``rst_main_n``, dropped pulses end at their end beat, the partition's bench cuts its resets through a copy of the top; ``make signoff`` of a clean clone, its first call stopped at the top's fanout (R2-29, fixed), its second SIGNOFF PASS for ``beam_part`` (29 checks) and ``lambro_dbf`` (30) with every own check passing, spare flops 23 of 23 and 14 of 14; ``make release`` SIGNOFF PASS at both levels and ``make handoff`` passed at ``9a2879e``
     - +0.171 partition, +1.127 top in sign-off; +0.171 flat
     - 0
     - +0.080 partition, +0.081 top in sign-off, fast; +0.080 func, +0.053 shift flat
     - 0
     - pass
     - 564,300 (partition), 269,034 (top)
   * - `20 <20-release-2.2.rst>`_
     - ``f49c3ca``
     - both
     - release 2.2: the partition's read resume judges ``rst_half_n`` only at clk_half edges (R2-30); ``make signoff`` of a clean clone, its first call failed the outline goal at both levels (R2-31, fixed), its second stopped in the partition's repair stage on fillers over moved cells (R2-32, fixed), its third SIGNOFF PASS for ``beam_part`` (29 checks) and ``lambro_dbf`` (30) with every own check passing; ``make release`` SIGNOFF PASS at both levels and ``make handoff`` passed at ``47f3370``
     - +0.202 partition, +0.984 top in sign-off; +0.282 flat
     - 0
     - +0.042 partition, +0.084 top in sign-off, fast; +0.042 func and shift flat
     - 0
     - pass
     - 566,441 (partition), 268,796 (top)
