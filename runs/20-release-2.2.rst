20: release 2.2
===============

.. image:: img/lambro_dbf_20_spares.png
   :width: 600

Run 20's top, with its 16 spare-cell groups (red) and their 225 um reach
(blue) drawn on the final GDS by ``scripts/spare_map.py``; the
partitions' groups are in ``img/beam_part_20_spares.png``.

Release 2.2 is release 2.1 with one more RTL fix at its cause (design
review R2-30). The read resume that release 2.1 added after a lone
``rst_main_n`` required ``rst_half_n`` high at the first main edge out of
the reset. That edge is a middle edge when the reset's last low sample is
on a clk_half edge, and the clk_half domain never samples ``rst_half_n``
there, so a ``rst_half_n`` low on that edge alone stopped the reads for the
rest of the pulse while the clk_half counter ran on. The resume now judges
``rst_half_n`` only at a clk_half edge (``7ec3f1c``).

- ``make reset-alone`` gains run ``main_weight_edge_blip``, which fails on
  release 2.1's RTL (``a6c4023``) at all six words of dwell A's gate 2 and
  passes now, and ``make reset-alone-bad`` its damaged copy
  ``resume_middle``.
- A sweep of the lone ``rst_main_n`` over every sample of the cut pulse and
  its start, one to four main cycles long, in the ``main_weight_middle``
  form and with the ``rst_half_n`` blip, passed all 3080 runs. It ran on a
  copy of the bench outside the tree and is not kept.
- The new term drew partition mutant 111 (``rst_half_n`` stuck at 0 in the
  resume, so the reads resume only at middle edges), which survived the
  bench, because ``reset_traffic``'s partition cut ended on a clk_half
  edge. The run now also cuts the dwell's first pulse for three main
  cycles, ending on a middle edge, and catches it (``0738e5a``). The
  partition catches 26 of 30 mutants and 17 of 20 in control logic.
- Survivor 93 (``rst_half_n`` dropped from the resume) has an equivalence
  proof, ``resume_half_reset``. Four proofs then failed at induction from
  a state in which ``rst_main_n`` had been low for one cycle only, so the
  weight read benches now state that the clk_half sequencer is idle at the
  first edge out of the top's reset, and ``mutants-prove-bad`` shows that
  statement failing after a one-edge reset (``f27a59b``). All nine proofs
  hold.

Build
-----

``make signoff`` ran at eight threads in a clean clone of main, three
times.

The first call, at ``0738e5a`` in a copy of run 19's build folder,
rebuilt both levels from synthesis. The partition's sign-off failed only
its outline goal, and the top's its outline goal and the partition's
verdict:

::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 1.828e+06 (at most 1.8244e+06)
    SIGNOFF FAIL beam_part (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
            fail die_area_um2: 8.4338e+06 (at most 8.4189e+06)
    SIGNOFF FAIL lambro_dbf (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, rebuilt, faults, record

The floorplan stage sized the partition's core from the synthesized area
at 56% with the allowance. The new netlist came out 0.4% larger (479,419
against 477,383 um2 with scan, 35,376 cells against 34,941), which asked
for 1,881.11 um of core against the frozen 1,878.66 um, so the partition
grew by one row to 1,897.56 um and the top with it (R2-31). The stage now
takes the frozen outline as a setting and stops only if the macro column,
its channels and the south region no longer fit it (``abe2fb2``). On the
same netlist it places the macros and regions exactly as in run 19, at a
planned utilization of 56.1%. ``make outline-bad`` shows it stopping on a
short, an off-grid and a wide outline. The first call was stopped after
the top's sign-off run.

The second call, at ``abe2fb2`` in a copy of the first call's folder,
kept synthesis and rebuilt the partition from its floorplan. Its repair
stage stopped on the stage's own placement check:

::

    [WARNING DPL-0005] Overlap check failed (3).
     _12095_ (sg13g2_nand2_1) overlaps FILLER_1_207 (sg13g2_fill_2)
     _12216_ (sg13g2_nand3_1) overlaps FILLER_1_200 (sg13g2_fill_2)
     g_lane\[0\].u_lane\/product_ir\[18\]$_DFF_P_ (sg13g2_sdfrbpq_1) overlaps FILLER_2_481 (sg13g2_fill_2)
    [ERROR DPL-0033] detailed placement checks failed.

In its second round, the input diodes had shifted cells along the south
rows in the database after the placer's last pass, and filler placement
filled the old gaps from the placer's own copy of the rows (R2-32). The
round's database, written before its fillers in a scratch copy of the
stage, is legal, and a fresh session fills it cleanly. In that session, a
cell moved in the database after a placement pass got a filler over it,
and none once a placement pass with every cell held had read the rows
again. The stage now runs that pass before its fillers (``6eaaf29``).

The third call, at ``f49c3ca`` in the same folder, rebuilt the partition
from its repair stage and the top from its floorplan, and ran both
sign-off runs and every own check. ``reports/20/timeline.txt`` holds all
three calls.

Result
------

Both levels signed off and every own check of ``make signoff`` passed.

::

    SIGNOFF PASS beam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lambro_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record

======================================  ===================  ===================
Figure                                  Release 2.1 (r19)    Run 20
======================================  ===================  ===================
Partition setup, func, slow             +0.171 ns            +0.202 ns
Partition hold, fast                    +0.080 ns            +0.042 ns
Partition clock network power           4.92 mW              5.12 mW
Partition static IR drop                0.083%               0.068%
Partition utilization, final            57.45%               57.67%
Top setup, func, slow                   +1.127 ns            +0.984 ns
Top hold, fast                          +0.081 ns            +0.084 ns
Top clock network power                 3.71 mW              3.69 mW
Top static IR drop                      0.111%               0.103%
Power, workload, typical                91.01 mW             91.89 mW
Flat setup, func, slow                  +0.171 ns            +0.282 ns
Flat hold, fast, func / shift           +0.080 / +0.053 ns   +0.042 / +0.042 ns
Flat insertion, slow, at most           3.750 ns             3.896 ns
Flat skew, slow, at most                0.355 ns             0.354 ns
Crossing registers, slow / fast         0.291 / 0.235 ns     0.260 / 0.180 ns
Partition clock pins apart              0.060 ns             0.113 ns
Hold buffers, partition / top / block   1.41 / 2.62 / 1.54%  1.66 / 2.54 / 1.75%
Spare flops hooked up, partition / top  23 of 23, 14 of 14   23 of 23, 14 of 14
======================================  ===================  ===================

- Flat timing (``flat-timing``): functional setup +0.282 ns at the slow
  corner into ``u_beam0/g_lane[0].u_lane/product_rr[23]``, and hold +0.042 ns at the
  fast corner in both modes at ``u_beam0/u_correct/u_store/u_macro``
  (``A_DIN[56]``), the partition's own worst hold path.
- The partition's hold margin fell from +0.080 to +0.042 ns. Its repair
  stage ran one round, which left hold at +0.042 ns on clk_half after the
  reroute, and the stage starts a second round only on a miss.
- Flat clocks: insertion at most 3.771, 3.896 and 3.777 ns and skew 0.226,
  0.354 and 0.155 ns for clk_main, clk_half and clk_qtr at the slow corner
  (``reports/20/lambro_dbf_clocks_*.txt``). One partition's two clock pins
  are at most 0.113 ns apart (``u_beam0`` and ``u_beam1``), against 0.15.
- ``make pin-edge``: at most 0.1270, 0.0869 and 0.0640 ns at the slow,
  typical and fast corners, against the views' 0.130, 0.089 and 0.066 ns.
- ``make spare-hookup``: 23 of 23 and 14 of 14 spare flops have a hookup.
- Clock points at the tree stage arrive at most 0.261 ns after their
  domain's mean in the partition and 0.309 ns after it at the top
  (``reports/20/clock_points_*.txt``, design review R2-16).
- The strict antenna deck found no marker on the top's GDS, and no delay
  cell is on any clock path at either level.
- Sign-off's function checks: 100% of lines and branches at both levels,
  26 of 30 mutants and 17 of 20 in control logic at the partition, 28 of 30
  and 20 of 20 at the top.

Release and hand-off
--------------------

Run 20's figures were committed at ``47f3370``, which adds only its
records, and ``make release`` and ``make handoff`` ran side by side on the
same build folder at that commit.

::

    SIGNOFF PASS beam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lambro_dbf: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs passed with the release bars (``reports/20/*_release.txt``).
``make handoff`` wrote 31 files with a manifest naming release 2.2, and its
readback, timing and pin checks passed. ``make clock-means`` was not run on
this build.
