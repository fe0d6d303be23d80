19: release 2.1
===============

.. image:: img/lambro_dbf_19_spares.png
   :width: 600

Run 19's top, with its 16 spare-cell groups (red) and their 225 um reach
(blue) drawn on the final GDS by ``scripts/spare_map.py``; the
partitions' groups are in ``img/beam_part_19_spares.png``.

Release 2.1 is run 18's change (spare clock points, the views' clock-pin
edge, the antenna gate resize) with the fanout fix of its clock points
(design review R2-25), and two RTL faults fixed at their cause:

- A lone ``rst_main_n`` at a partition's pins that ends inside a pulse
  stopped the clk_main weight reads until the next pulse's start, while
  the clk_half sample counter ran on, so every later gate of the pulse and
  its dwell got the lanes' last sums (R2-26). The read counter now takes
  the count, phase and running state that the sample count gives at the
  first main edge out of the reset.
- A dropped pulse was framed with the gate count register, so it could
  swallow the packets and dwells behind it (R2-27). It now ends at its own
  end beat, or at the register's length if that comes first.

The partition's bench now runs on a copy of the top whose partition resets
the bench can cut (``scripts/cut_top.py``), because the top's own bench
cannot give a partition ``rst_main_n`` alone and the new register's
mutant survived otherwise (R2-28, *Verification*, section Results).

Trial
-----

Before the RTL changed, one ``make signoff`` of a clean clone of
``72f0d68`` (run 18's change with the R2-25 fix) ran at seven threads in a
build folder of its own. Every step passed in 2 h 2 min, both sign-off
runs with SIGNOFF PASS: the partition at +0.157 ns setup and +0.055 ns
hold, the top at +1.200 ns setup, +0.082 ns hold and 91.14 mW. The
R2-25 fix therefore holds on run 18's RTL. That trial is not a release and
its figures are not recorded.

Build
-----

``make signoff`` of a clean clone of main at ``f699e4c``, from an empty
build folder at eight threads, was brought to ``8353d79`` before any
sign-off step read the bench (that commit changes only the bench, its
cases and the partition's bench files, none of them a stage input). It
signed the partition off and stopped at the top's sign-off run:

::

    SIGNOFF PASS beam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   13 of 19 items passed, 109 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_1_1_2_clk_main_gated/X 11 (at most 8)
    SIGNOFF FAIL lambro_dbf (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The new deframer moved the top's placement, and the builder left 13 of
the 16 ``dbf_clocks`` registers over 300 um from their clk_main leaf. The
tree stage gave each of them a buffer of its own on the net above its
leaf, nine on one net, whose buffer then drove 11 loads. Far registers of
one leaf now share a buffer, up to eight within 100 um of each other, and
the stage stops if the net above would drive more than eight (``3153727``).
Rerun on this build's top placement in a copy of the folder, the stage
made four buffers (groups of 4, 5, 3 and 1) and left no net over eight
loads, and its setup and hold slack moved by at most 2 ps.

The clone was brought to ``3153727`` and ``make signoff`` ran again on its
build folder. The partition's tree stage, whose script had changed, ran
again and wrote a database identical to the first, so every later
partition stage was kept. The top was built again from its tree stage,
and both sign-off runs and every own check ran again (61 minutes; the
first call took 2 h 8 min). ``reports/19/timeline.txt`` holds both calls.

Result
------

Both levels signed off and every own check of ``make signoff`` passed.

::

    SIGNOFF PASS beam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lambro_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record

======================================  ===================  ===================
Figure                                  Release 2.0 (r17)    Run 19
======================================  ===================  ===================
Partition setup, func, slow             +0.159 ns            +0.171 ns
Partition hold, fast                    +0.068 ns            +0.080 ns
Partition clock network power           4.86 mW              4.92 mW
Partition static IR drop                0.066%               0.083%
Partition utilization, final            57.38%               57.45%
Top setup, func, slow                   +0.868 ns            +1.127 ns
Top hold, fast                          +0.081 ns            +0.081 ns
Top clock network power                 3.44 mW              3.71 mW
Top static IR drop                      0.107%               0.111%
Power, workload, typical                90.22 mW             91.01 mW
Flat setup, func, slow                  +0.159 ns            +0.171 ns
Flat hold, fast, func / shift           +0.068 / +0.068 ns   +0.080 / +0.053 ns
Flat insertion, slow, at most           3.757 ns             3.750 ns
Flat skew, slow, at most                0.327 ns             0.355 ns
Crossing registers, slow / fast         0.313 / 0.149 ns     0.291 / 0.235 ns
Partition clock pins apart              0.100 ns             0.060 ns
Hold buffers, partition / top / block   1.52 / 2.77 / 1.66%  1.41 / 2.62 / 1.54%
Spare flops hooked up, partition / top  17 of 24, 7 of 16    23 of 23, 14 of 14
======================================  ===================  ===================

- Flat timing (``flat-timing``): functional setup +0.171 ns at the slow
  corner into ``u_beam0/g_lane[0].u_lane/product_ir[23]``, functional hold
  +0.080 ns at the fast corner at
  ``u_beam3/u_covariance/u_store_b/u_macro/A_ADDR[9]``, and shift hold
  +0.053 ns at the fast corner at ``out_data[28]``, the block's worst.
- Flat clocks (``clock-skew-flat``): insertion at most 3.633, 3.750 and
  3.745 ns and skew 0.214, 0.355 and 0.232 ns for clk_main, clk_half and
  clk_qtr at the slow corner (``reports/19/lambro_dbf_clocks_*.txt``).
- ``make spare-hookup``: every spare flop has a clock leaf or clock point
  with a free slot, a reset, a chain neighbour and a scan enable within
  225 um (``reports/19/spare_hookup_*.txt``).
- ``make pin-edge``: the partition pins see at most 0.1278, 0.0874 and
  0.0643 ns at the slow, typical and fast corners, against the views'
  0.130, 0.089 and 0.066 ns (``reports/19/pin_edge.txt``).
- Clock points at the tree stage arrive at most 0.259 ns after their
  domain's mean in the partition and 0.270 ns after it at the top
  (``reports/19/clock_points_*.txt``, design review R2-16).
- The strict antenna deck found no marker on the top's GDS (922 s), and
  no delay cell is on any clock path at either level.
- Sign-off's own function checks at the partition: 100% of 301 lines and
  146 branches, 26 of 30 mutants and 17 of 20 in control logic.

Release and hand-off
--------------------

Run 19's figures were committed at ``9a2879e``, which adds only its
records, and ``make release`` and ``make handoff`` ran side by side on the
same build folder at that commit.

::

    SIGNOFF PASS beam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lambro_dbf: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs passed with the release bars, their figures within 2%
of ``runs/signoff.csv`` (check ``record``; ``reports/19/*_release.txt``).
``make handoff`` wrote 31 files with a manifest naming release 2.1, read
every view back in OpenROAD and KLayout, timed the written constraints
within 1 ps of the project's at each level, mode and corner, and found the
top's 148 LEF pins equal to release 1.2's. ``make clock-means`` ran on the
same build at ``9a2879e`` (``reports/19/clock_means.txt``).

.. image:: img/beam_part_19_spares.png
   :width: 300
