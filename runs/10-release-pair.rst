10: the pair signed off by one `make signoff` of a clean clone
==============================================================

.. image:: img/lambro_dbf_10.png
   :width: 600

Run 10's top with its four partitions, drawn from the merged GDS by
``scripts/top_picture.py``. This run builds both levels from an empty build
folder of a clean clone of main with ``make signoff``, at the Makefile's
eight threads, and runs both ``signoff run``\ s with ``--record`` and every
own check. Both levels print SIGNOFF PASS, and the pair is the release
pair. Before the run, run 09's two misses were mended in the flow (below),
since each of them moves the build.

What changed before the run
---------------------------

=========================================  =====================================================
Run 09 finding                             Change
=========================================  =====================================================
Partition: one SRAM output 64.79 fF at     Placement and repair read run-time copies of the SRAM
sign-off against 64, read under the        views whose output limit is 5% lower
limit by the flow's extraction             (``MACRO_CAP_MARGIN``, ``flow/cap_margin.py``); the
                                           ECO's mend then sees the outputs near the limit
Top: flat functional hold -0.010 ns at     The partition's views stage writes its registers'
``scan_out[0]``, fast corner; the top's    count and mean latency per corner; the top's
repair saw +0.126 ns through the views     functional ECO lowers each referenced minimum output
                                           delay by how far the whole block's mean clock arrival
                                           lies after its reference register
                                           (``flow/flat_reference.tcl``), in the repair session
                                           only
Partition latch-up rules took 20 minutes   The partition's filler is placed widest first, as the
of its drc                                 top's is
Strict antenna deck not a make target      ``make antenna-strict`` (a make signoff step from now
                                           on; run on its own in this run, below)
=========================================  =====================================================

Both mends are derived in *Lambro-DBF plan*, sections Memories and Clock
budgets.

Timeline
--------

``make signoff`` was started at 19:14 UTC on commit ``4663e18`` in a fresh
clone with ``build/`` linked to an empty folder, and called once. The clone
was moved on during the run (to ``6e1a661`` at 22:10, and to ``a465941`` at
23:09 while the flat checks ran), each time with no change to a file that
a build stage or a sign-off run reads: the run records, the make files of
the reports and release steps, the new antenna check, the figures that the
record runs write, and at the last move the pending list, which no step of
the run reads after the sign-off runs.

========================  ==========  =========================================================
Step                      Start       Minutes
========================  ==========  =========================================================
RTL checks                19:14       0.2 (four-state, input latency, resets)
Partition synthesis       19:14       1.9
Floorplan to placement    19:16       5.0
Tree                      19:21       8.7
Routing                   19:30       39.2
ECO, functional           20:09       50.8 (three rounds)
ECO, shift                21:00       26.3 (one round)
Final and views           21:26       2.7
Partition sign-off        21:29       36.6 (SIGNOFF PASS)
Top build                 21:29       58 (placement 6.6, tree 6.8, routing 12.1, ECO 15.8 and 15.5)
Own checks beside it      22:28       10.6 (hold-buffer area, scan shift, hold-buffer report)
Top sign-off              22:28       37.6 (SIGNOFF PASS)
Flat checks               23:05       7.0 (flat timing, flat clocks, crossing skew, two at a time)
Whole run                 19:14       238 (``make signoff`` ended with status 0 at 23:12)
========================  ==========  =========================================================

Partition
---------

.. image:: img/beam_part_10.png
   :width: 300

The partition's full run (six jobs, ``reports/10/beam_part_signoff.txt``)
passed 29 checks, drc (2,188 s) and lvs among them. Electrical passes all
19 items, and the correction SRAM's outputs now load their nets with at most
61.46 fF (``A_DOUT[22]``, slow corner) against 64. The flow's extraction
flagged 18 of the correction SRAM's outputs against the lowered limit of
60.8 fF, ``A_DOUT[34]`` among them, and the ECO's first round put each
behind a buffer.

=====================================  ===========  ===========
Partition figure                       Run 09       Run 10
=====================================  ===========  ===========
Setup, func, slow                      +0.239 ns    +0.241 ns
Hold, fast (shift)                     +0.072 ns    +0.070 ns
Worst SRAM output load (slow)          64.79 fF     61.46 fF
Placed cells, macros and filler aside  40,371       40,379
Cell area                              563,284 um2  563,409 um2
Utilization                            57.35%       57.36%
Hold buffers                           2.33%        2.33%
Instances with filler                  157,795      89,913
drc run time                           2,517 s      2,188 s
Verdict                                FAIL         PASS
=====================================  ===========  ===========

The functional ECO took three rounds again. Its second round ended at
-0.631 ns (slow, clk_half): the round's setup repair reached +0.223 ns on
the extracted wires, and the round's closing ``repair_design``, which
works from the placement estimate, then buffered the covariance unit's
``powers`` fan-out with an ``sg13g2_buf_1`` driving 0.150 pF. The third
round sized it back to +0.223 ns with no new buffer. Run 09 went the same
way (-0.416 ns after its first round). The estimate-based repair at the
end of a round is the weak step of the ECO: it is judged only by the next
round's extraction, so a last round that added buffers could end negative.

Top
---

The top was built in 58 minutes around the partition's views. Its
functional ECO read the partition's register counts and mean latencies
(``build/beam_part/beam_part_*.latency``: 411 clk_main and 2,413 clk_half
registers, 2.502 and 2.086 ns at the slow corner, 1.074 and 0.909 ns at
the fast one) and moved the seven clk_main outputs' minimum delay by
0.360 ns, the whole block's mean lying that far after the top's reference
register at the slow corner. One round then left every clock's hold
positive (clk_main +0.126 ns at the fast corner against the moved
budgets), and one round of the shift stage did the same for scan shift.

Its full run (eight jobs, ``reports/10/lambro_dbf_signoff.txt``) passed
30 checks: drc (2,253 s) and lvs, IR (0.104%), electrical 19 of 19, and
``levels``, which reads the partition's run. Setup is +0.753 ns (func,
slow, the reset into ``u_beam0``) and hold +0.079 ns at the fast corner
in both modes (``u_deframer/packet_addr[6]``, scan data pin).

Flat across both levels (own check ``flat-timing``, both netlists and
sign-off's parasitics):

===========================  ==================  ==================
Flat figure                  Run 09              Run 10
===========================  ==================  ==================
Func setup, slow             +0.271 ns           +0.258 ns
Func hold, fast              -0.010 ns           +0.079 ns
                             (``scan_out[0]``)   (``u_deframer``)
Shift hold, fast             +0.080 ns           +0.079 ns
Insertion, slow              4.732, 4.474,       4.737, 4.430,
                             4.388 ns            4.395 ns
Skew, slow                   0.509, 0.523,       0.456, 0.524,
                             0.399 ns            0.378 ns
Crossing skew, slow / fast   0.571 / 0.291 ns    0.542 / 0.306 ns
Partition clock pins, slow   0.071 ns            0.116 ns
Hold buffers, top / block    3.16% / 2.42%       3.26% / 2.43%
===========================  ==================  ==================

Insertion and skew are given for clk_main, clk_half and clk_qtr. The
partitions' clock pins are further apart than in run 09 (0.116 ns at
``u_beam1``, within 0.15 ns). ``scan_out[0]`` is no longer among the 15
worst flat hold paths.

Own checks
----------

Inside ``make signoff`` every own check passed: four-state, input
latency (7.5 half cycles), each reset alone, partition utilization
(57.36%), hold-buffer area, scan shift (11 chains), flat timing, flat
clocks, crossing skew (``reports/10/crossing_skew.txt``) and the
hold-buffer report (``reports/10/hold_buffer_area.txt``: 804 cells in the
partition, 522 in the top, 2.43% of the block).

The strict antenna check (``make antenna-strict``) was added to ``make
signoff`` while the run went on, so this run's call did not include it;
it was run on its own in the clone, as ``make antenna-strict`` on the
top's GDS (1,421 s), and failed:

====================  =========  =========  =======  =======
Rule                  x (um)     y (um)     Ratio    Result
====================  =========  =========  =======  =======
Ant.b, Metal4 and up  1,471.40   247.70     221.5    over
Ant.b, Metal4 and up  2,273.17   175.84     201.0    allowed
====================  =========  =========  =======  =======

The first lies in ``u_beam1``, 21 um above its south edge, at the
partition's ``scan_in[1]``: the hold repair of the partition's functional
ECO, which times the scan inputs too, put a delay cell (``hold14738``)
straight on that pin's net, and no diode inside the
partition joins the net below Metal4, so the top's Metal4 wire to the pin
counts against that small gate. 69 of the partition's 113 inputs have no
diode inside it. Run 09's top had no marker on this deck. The miss stands
in ``signoff/pending``; mending it means a diode beside each partition
input inside the partition, and so a new pair. Sign-off's own antenna
check passes at both levels.

As a trial of that mend, a copy of the top's GDS got one
``sg13g2_antennanp`` in the partition cell, in the filler gap beside
``hold14738`` and joined to its input by a Metal1 strip (a GDS edit of
the copy only, not a layout for sign-off). The strict check then passed
on that copy (1,420 s): the 221.5 net was gone, and only the allowed
201.0 net at (2,273.17, 175.84) in the top's strip was left.

Release runs
------------

Once each level's record run had passed, its figures were committed in
``runs/signoff.csv`` (``6e1a661``, ``a465941``) and the level was run again
with the release bars (``make release``: ``signoff run --release``, which
runs every check, fails on any open item and compares the main figures
with the record), each in a folder of its own under
``build/signoff-release``. The partition's release run started at 22:10,
beside the top's build, with the pending list empty; the top's at 23:09,
with the strict antenna row in the pending list.

===========  ==========  ==========================================================
Level        Start       Verdict
===========  ==========  ==========================================================
beam_part    22:10       SIGNOFF PASS (30 passed, record among them; drc 988 s)
lambro_dbf   23:09       SIGNOFF PASS (31 passed, levels and record among them; drc 851 s)
===========  ==========  ==========================================================

``make handoff`` then built every view from the pair in the clone
(23:14 to 23:20): 31 files in ``build/handoff/`` with their manifest
(made at ``a465941``; the pair's flow is that of ``4663e18``), and its
four checks passed (manifest, GDS, read-back, and the written SDC timing
the final netlists like the source constraints). The views are built, not
committed.

Still open
----------

- ``antenna-strict``: one net of the top's GDS at 221.5 (above); needs
  a diode at each partition input inside the partition and a new pair (a
  trial on a GDS copy with one such diode passed).
- The ECO's closing ``repair_design`` on the placement estimate can leave
  a round worse than it found it (-0.631 ns in the partition's second
  round); only the next round's extraction judges it.
- The partition's clock pins are 0.116 ns apart (run 09: 0.071 ns),
  within 0.15 ns.
- The detour buffers still leave 45 of the partition's port nets to the
  final stage to rename.
