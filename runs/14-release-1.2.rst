14: release 1.2, built and signed off by one make signoff
=========================================================

.. image:: img/lambro_dbf_14_eco.png
   :width: 600

Release 1.2's top (ECO 1 on release 1.1's top) with its four partitions,
drawn from this run's merged GDS (``build/eco/lambro_dbf/6_final.gds``) by
``scripts/top_picture.py``.

This run builds release 1.2 from committed files in one go. ``make
signoff`` ran from an empty build folder of a clean clone of main at
``6509df7`` on 2026-12-22. It built release 1.1's pair and signed it off.
It built ECO 1 on that top (``flow/functional_eco.py`` through
``flow/eco1.mk``, then the flow's own ``eco``, ``shift`` and ``final``
stages) and signed the ECO off with ``signoff/lambro_dbf_eco.toml``. It
ran every own check on both the base pair and the ECO'd pair. What run 13
did step by step on one build folder, by hand, this run does with one
command.

``make signoff``
----------------

Started 21:18:59 UTC, ended 23:47:28 UTC: 149 minutes at the Makefile's
eight threads, status 0. Every step's log and the timeline are in
``build/checks/``.

====================================  ==========================================================
Step                                  Result
====================================  ==========================================================
``signoff-beam_part``                 record run SIGNOFF PASS, 29 checks (drc done at 1,111 s)
``signoff-lambro_dbf``                record run SIGNOFF PASS, 30 checks (drc done at 1,213 s)
``signoff-lambro_dbf_eco``            record run SIGNOFF PASS, 31 checks, ``[frozen]`` among
                                      them (drc done at 1,059 s)
``runs/signoff.csv``                  written back unchanged by all three record runs:
                                      every recorded figure equals run 13's
Own checks, base pair                 all pass: flat timing, flat clocks, partition
                                      utilization, hold-buffer area and report, scan shift,
                                      four-state, input latency, each reset alone, crossing
                                      skew, strict antenna deck
Own checks, ECO'd pair                all pass: flat timing, flat clocks, crossing skew, scan
                                      shift, four-state of the patched RTL, hold-buffer area
                                      and report, strict antenna deck
====================================  ==========================================================

The final netlists of all three databases (``build/beam_part/6_final.v``,
``build/lambro_dbf/6_final.v``, ``build/eco/lambro_dbf/6_final.v``)
equal run 13's by checksum. The GDS files differ in their bytes, and they
were not compared further. The ECO stage's lists of added and removed
cells, its repair summaries and the flow's final slack table also equal
run 13's (``reports/14/eco/`` against ``reports/13/eco/``, first lines
aside).

Timeline
--------

Times are UTC on 2026-12-22, from ``build/checks/timeline.txt`` and the
stages' ``logs/runtime.txt``.

====================================  ======  ===========================================
Step                                  Start   Minutes
====================================  ======  ===========================================
Partition, synthesis to views         21:19   53 (route 15, eco 21, shift 10)
Partition sign-off run                22:12   19
Top, synthesis to GDS                 22:12   29 (beside the partition's sign-off)
Top sign-off run                      22:41   20
Base own checks                       22:41   28 (strict antenna deck 14 of it)
ECO build                             23:01   25 (ECO stage 4, repair 20, final 1)
ECO sign-off run                      23:26   18
Own checks on the ECO'd pair          23:26   21 (strict antenna deck 11 of it)
====================================  ======  ===========================================

Release 1.2 against release 1.1
-------------------------------

Figures are this run's. Timing is sign-off's, in functional mode; flat
figures are the own checks' (``reports/14/`` and ``reports/14/eco/``).

=============================  ====================  ====================
Top                            Release 1.1           Release 1.2
=============================  ====================  ====================
Sign-off                       SIGNOFF PASS, 30      SIGNOFF PASS, 31
Setup, slow                    +0.980 ns             +0.690 ns
Hold, fast                     +0.084 ns             +0.084 ns
Cells (macros, filler aside)   15,098                15,238
Cell area                      265,280 um2           267,183 um2
Static IR drop                 0.107% (VDD)          0.107% (VDD)
Power, workload, typical       90.53 mW              90.54 mW
Flat setup, slow               +0.280 ns             +0.256 ns
Flat hold, fast                +0.078 ns             +0.080 ns
Insertion, slow, at most       4.730 ns (clk_main)   4.694 ns (clk_main)
Skew, slow, at most            0.495 ns (clk_half)   0.496 ns (clk_half)
Crossing registers, slow/fast  0.434 / 0.246 ns      0.389 / 0.227 ns
Partition clock pins           0.095 ns apart        0.050 ns apart
Hold-buffer area, top/block    3.59% / 2.41%         3.66% / 2.42%
Scan chain 2 (clk_qtr)         381 flops             393 flops
=============================  ====================  ====================

Release 1.1's worst flat setup path lies inside a partition
(``u_covariance/powers`` to ``lag_re[26]``, +0.280 ns). Release 1.2's
runs from the top's reset register ``rst_half_n`` into ``u_beam0``
(``u_correct/count[4]``, +0.256 ns) through ``hold14334``, the 0.9 ns
hold delay cell that the ECO's repair put on that register's shared
fan-out (run 13's record). The same cell sets the top's own worst path
in sign-off (+0.690 ns).

Release 1.2's clk_main reaches the partitions' clock pins 0.036 to 0.040
ns earlier than release 1.1's (flat clocks, slow), which moved the two
clocks at those pins closer. The cause read from sign-off's ``[frozen]``
databases: of the 121 existing nets whose wiring the ECO's routing
changed, 12 are clock nets, and one of them is the clk_main trunk
``clknet_0_clk_main_gated``. ``[frozen]`` clock_tree compares cells and
their connections, not wires, so it does not see this. The router moves
neighbouring wires and trunks (sign-off's closing notes, ECOs); holding
them would take a routing session that keeps every other net's wiring
as special wires, which the ECO stage does not do.

Release runs and hand-off
-------------------------

The records and reports of ``make signoff`` were committed first
(``13ea7e7``, reports only; ``runs/signoff.csv`` had not changed). Then,
on the same build folder at that commit:

==============================  ======  =======  ==================================================
Step                            Start   Minutes  Result
==============================  ======  =======  ==================================================
``make release``                23:57   10       SIGNOFF PASS for ``beam_part`` (30 checks) and
                                                 ``lambro_dbf`` (31), ``reports/14/*_release.txt``
``make handoff``                23:57   5        release 1.1's views, 31 files; manifest, gds,
                                                 read-back and timing checks pass
``make handoff-eco``            00:04   4        release 1.2's views, 31 files, the manifest
                                                 naming ECO 1; the same four checks pass; the 16
                                                 partition views equal release 1.1's by checksum,
                                                 and the 148 pins of the top's LEF are unchanged
``make release-eco``            00:04   9        SIGNOFF PASS for ``lambro_dbf_eco`` (32 checks),
                                                 ``reports/14/eco/lambro_dbf_eco_release.txt``
==============================  ======  =======  ==================================================

Both manifests name commit ``13ea7e7`` without ``-dirty``: the run's
reports went under its own number, and no tracked file changed before
the views were made. The release runs' record figures equal those of the
record runs.

Not done in this run
--------------------

- ``hold14334`` stays on ``rst_half_n``'s shared fan-out (open in the
  README).
- The ECO stage's duplicated helpers (antenna nets, protection of the
  partitions' edges, its own detailed route call) stay apart from the
  released flow's, since sharing them edits stamped inputs of release
  1.1's stages.
