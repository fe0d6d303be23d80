13: release 1.1 rebuilt, and ECO 1 on its top
=============================================

.. image:: img/lambro_dbf_13_eco.png
   :width: 600

The ECO'd top with its four partitions, drawn from the ECO's merged GDS
(``build/eco/lambro_dbf/6_final.gds``) by ``scripts/top_picture.py``.

ECO 1 puts the count of abandoned dwells into status bits 23:20
(*Lambro-DBF interface*, section Output records). It is made on release
1.1's routed top, not by a rebuild: the patched RTL, model and bench are
copies with ``eco/*.patch`` applied (``make eco-src``), the patched RTL is
synthesized with the flow's own script, and ``flow/functional_eco.py``
brings the changed logic into ``build/lambro_dbf/6_final.odb``. The flow's
own ``eco``, ``shift`` and ``final`` stages then repair and finish the
result in ``build/eco/lambro_dbf``. The partition is not touched.

Release 1.1 rebuilt
-------------------

``make signoff`` from an empty build folder of a clean clone of main at
``685c550`` (release 1.1's sources; the ECO was not yet on main) ran from
16:06 to 18:00 UTC on 2026-12-22 (114 minutes at eight threads) and ended
with status 0. Both record runs printed SIGNOFF PASS (29 checks for
``beam_part``, 30 for ``lambro_dbf``) and wrote ``runs/signoff.csv`` back
unchanged, so every recorded figure is release 1.1's. Every own check
passed. This folder is the ECO's start.

The crossing-skew, hold-buffer, mean-arrival and strict antenna reports of
that pair were written again under this run's number by ``make
crossing-skew hold-buffer-report clock-means antenna-strict REPORT_RUN=13``
(``reports/13/``), with the same figures as run 12's. ``make handoff``
built and read back the pair's views (``build/handoff``), which the ECO's
hand-off is compared with.

The ECO
-------

``flow/functional_eco.py`` finds the registers of the patched netlist that
the released database lacks (matched by register name, without the suffix
of Yosys's cell type), and the existing registers whose next state reads
one of them. It copies their fan-in cones from the patched netlist back to
registers, ports and partition pins, connecting the cones behind the
buffers that already carry those signals. Then it sweeps the old cones
that nothing reads any more. New cells start where the cells they join
stand, and are legalized with every released cell locked. The new
registers take the scan twin of their cell, the nearest clock leaf of
their own clock with room under the fanout limit of 8, the nearest scan
enable net with room, and a place in their domain's chain where they add
the least wire.

=================================  ===========================================================
Netlist difference                 Run 13
=================================  ===========================================================
Registers added                    ``u_deframer/abandon_count[3:0]``,
                                   ``u_deframer/snapshot0[52:49]`` and ``snapshot1[52:49]``
Registers changed                  ``out_data[23:20]`` (new cones)
Cells added by the ECO stage       119: 12 scan flops, 106 gates (38 of them
                                   ``sg13g2_buf_1``, one a tie cell) and one input diode
Cells removed                      14: the 12 gates of the old cones of ``out_data[23:20]``
                                   and two wire buffers that fed only them
Cells added by repair              35: 15 hold delay cells (``sg13g2_dlygate4sd3_1``), 19
                                   buffers of ``repair_design`` and a diode. Sign-off's
                                   ``cells_added`` reads 152 of the 154 instances
Cells resized or moved             0 and 0 (sign-off's ``[frozen]`` figures)
Scan                               the 12 registers join chain 2 (clk_qtr) after
                                   ``pulse_first``, which grows from 381 to 393 flops
Clock                              the new registers hang on existing clk_qtr leaves and
                                   on the two snapshot clock gates' leaves
=================================  ===========================================================

The flow's functional stage found hold at -0.034 ns (clk_qtr, fast) on the
new paths and ran one repair round (15 delay cells and 19 buffers, 42
cells placed and 75 nets routed again), after which hold was +0.084 ns and no limit of the
views was broken. The shift stage found nothing to repair.

=========================  ====================  ====================
Top, sign-off              Release 1.1 (run 13)  ECO 1 (run 13)
=========================  ====================  ====================
Setup, func, slow          +0.980 ns             +0.690 ns
Hold, func, fast           +0.084 ns             +0.084 ns
Cells                      15,098                15,238
Cell area                  265,280 um2           267,183 um2
Signal wire                1,395,013 um          1,411,805 um
=========================  ====================  ====================

The worst setup path after the ECO runs from ``rst_half_n`` through
``hold14334``, one of the new delay cells: hold repair put it on the
shared ``rst_half_n`` fan-out rather than on the new branch, so every load
behind it is 0.9 ns later. Timing is still met, and the fix (a delay cell
on the new branch alone) is left open.

What failed
-----------

- The first ECO build (by hand at six threads, 17:40 to 18:19) opened its
  incremental global route after the netlist edits. The router then had
  no guides for the new nets, and sign-off found 27 of them open (routing,
  LVS, parasitics). The route is now opened before every edit, and a
  routing check of the next ECO database passed (6 of 6 items).
- That sign-off run also read the database while a second build at eight
  threads (the Makefile's count, which the stage stamps record) replaced
  it, so its other failures (power, drop) were not read further.
- The second build named the new registers and nets without the escapes
  that the released names carry in the database. Equivalence and
  ``[frozen]`` passed, but the written SPEF did not match the netlist and
  the power and drop checks could not run. The third build (commit
  ``7c2431b``'s stage, 19:51 to 20:13) is the one recorded here.
- A dry run (``make -n``) of the new sign-off steps ran their recursive
  make lines and marked every step passed in ``build/checks``. Those marks
  and their timeline lines were removed by hand, and the steps run again.

Own checks on the ECO'd pair
----------------------------

Each was run by its ``make`` target on run 13's ECO build and the ECO's
sign-off run (``*-eco`` steps of ``make signoff``), with reports under
``reports/13/eco/``.

==============================  ==========================================================
Check                           Result
==============================  ==========================================================
Flat timing, four partitions    pass: func setup +0.256 ns (slow, release 1.1 +0.280),
                                func hold +0.080 ns (fast), shift hold +0.080 ns (fast)
Flat clocks                     pass: insertion at most 4.694, 4.504 and 4.507 ns
                                (clk_main, clk_half, clk_qtr, slow), skew at most 0.401,
                                0.496 and 0.422 ns; partition clock pins at most 0.050 ns
                                apart (slow)
Crossing skew                   pass: at most 0.389 ns (slow) and 0.227 ns (fast),
                                release 1.1 0.434 and 0.246 ns
Scan shift                      pass: 11 chains, chain 2 shifts 393 flops
Four-state                      pass on the patched RTL
Hold-buffer area                pass: top 3.66% (release 1.1 3.59%), block 2.42%
Strict antenna deck             pass: no net over 200
==============================  ==========================================================

Release run and hand-off
------------------------

``make release-eco`` ran the ECO's configuration with the release bars
after its record figures were committed: SIGNOFF PASS with 32 checks
(``reports/13/eco/lambro_dbf_eco_release.txt``). ``make handoff-eco``
built the ECO'd top's views beside the partition's (31 files; the manifest
names ECO 1) and read them back, and its comparison with release 1.1's
views of ``make handoff`` found the 16 partition files equal by checksum
and the 148 pins of the top's LEF unchanged. ``make
handoff-eco-compare-bad`` showed the comparison failing on a changed
partition checksum and a moved top pin. The manifest's commit carries
``-dirty``, since the run's reports were not yet committed when it ran.

Timeline
--------

Times are UTC on 2026-12-22.

==============================  ======  ==========================================
Step                            Start   Minutes
==============================  ======  ==========================================
Release 1.1, ``make signoff``   16:06   114 (clean clone of ``685c550``)
First ECO build (six threads)   17:40   39 (27 nets open at sign-off)
Second ECO build                18:32   28 (names without escapes)
Third ECO build (recorded)      19:51   22 (ECO stage 3.5, repair 17, final 1)
ECO sign-off, record run        20:13   about 25 (SIGNOFF PASS; drc 1,314 s)
Own checks on the ECO'd pair    20:15   20 (strict antenna deck 15 of it)
Flat checks                     20:39   9
ECO release run                 20:39   about 15 (SIGNOFF PASS)
``make handoff-eco``            20:49   5
==============================  ======  ==========================================

Not done in this run: one ``make signoff`` from a clean checkout of main
that builds release 1.1 and the ECO and runs every step in one go (the
steps of ``mk/signoff_eco.mk`` were run one by one on this build folder).
CI (``.ci/run`` on a fresh clone of ``20ef26d`` with an empty HOME)
passed in 12 minutes, with the ECO's bench, coverage, mutants, model
checks and four-state run added to it.

After the run, commit ``751060a`` removed a dead lookup and an unused
import from ``flow/functional_eco.py`` and let the levels' sign-off and
release rules serve the ECO's configuration. The ECO stage run again on
release 1.1's top gave the same cells, placement and wiring on every net;
the repair, final and sign-off steps were not run again on it.
