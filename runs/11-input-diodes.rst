11: a diode at each input, the pair signed off by one `make signoff`
===================================================================

.. image:: img/lambro_dbf_11.png
   :width: 600

Run 11's top with its four partitions, drawn from the merged GDS of
``make handoff`` by ``scripts/top_picture.py``. Run 10's pair passed
sign-off at both levels, but the strict antenna deck (own check ``make
antenna-strict``) found one net of its top over the ratio that may stand.
The flow was mended at the cause, and this run builds both levels again
from an empty build folder of a clean clone of main with ``make signoff``,
at the Makefile's eight threads, and runs both ``signoff run``\ s with
``--record`` and every own check, the strict antenna deck among them.
Both levels print SIGNOFF PASS and every own check passes. The report
excerpts named below under ``reports/11/`` were lost with the machine
before they were committed (see Release runs); run 12 builds the same
sources again and commits its own.

What changed before the run
---------------------------

=========================================  =====================================================
Run 10 finding                             Change (commit ``41f4608``)
=========================================  =====================================================
Strict antenna deck on the top's GDS: one  Routing (after the placement fences are released,
net at Ant.b Metal4 221.5 against 200      before global routing) and every repair round of the
(220 may stand), ``u_beam1``'s             ECO place an ``sg13g2_antennanp`` beside each gate
``scan_in[1]``: the partition's            that an input of the level drives (clock ports
functional ECO put a delay cell straight   aside), unless a diode on that net already stands
on the input, with no diode inside the     within 10 um of the gate (``protect_inputs`` in
partition joined below Metal4              ``flow/session.py``). The ECO's port buffers take
                                           the diodes beside the gates they move, so that a
                                           diode no longer holds the port's net out to where a
                                           moved gate stood. Both levels run the same code.
Reports of run 10 would be overwritten     ``REPORT_RUN`` is 11
=========================================  =====================================================

The change was tried before the run on a copy of run 10's routed
partition: 76 diodes at routing, 94 more after the ECO's port buffers, all
placed legally by the detailed placer and none added by a second call; and
one functional ECO round at four threads on that copy (108 diodes, no
router marker, no antenna net).

Timeline
--------

``make signoff`` was started at 00:40:54 UTC on commit ``41f4608`` in a
fresh clone with ``build/`` linked to an empty folder, and called once.
The clone was moved on twice, each time with no change to a file that a
build stage or a sign-off run reads: to ``d559b4b`` at 03:27 (the
partition's record figures in ``runs/signoff.csv``; the strict antenna
report names this commit), and to ``8354baa`` after ``make signoff`` had
ended (the top's record figures, and the pending list emptied).

========================  ==========  =========================================================
Step                      Start       Minutes
========================  ==========  =========================================================
RTL checks                00:41       0.3 (four-state, input latency, resets)
Partition synthesis       00:41       2.1
Floorplan to placement    00:43       4.4
Tree                      00:47       8.2
Routing                   00:55       40.0 (155 input diodes)
ECO, functional           01:35       48.6 (two rounds)
ECO, shift                02:24       21.2 (one round)
Final and views           02:45       2.8 (views one corner a session)
Partition sign-off        02:48       35.9 (SIGNOFF PASS)
Top build                 02:47       61 (placement 5.9, tree 6.5, routing 13.6, ECO 19.3 and 13.1)
Own checks beside it      03:48       30.0 (hold-buffer area, scan shift, hold-buffer report, strict antenna deck 21.1)
Top sign-off              03:48       34.0 (SIGNOFF PASS)
Flat checks               04:22       6.4 (flat timing, flat clocks, crossing skew, two at a time)
Whole run                 00:41       228 (``make signoff`` ended with status 0 at 04:29)
========================  ==========  =========================================================

Partition
---------

.. image:: img/beam_part_11.png
   :width: 300

The partition's full run (six jobs, ``reports/11/beam_part_signoff.txt``)
passed 29 checks, drc (2,146 s) and lvs among them. Electrical passes all
19 items; the worst SRAM output loads its net with 61.75 fF
(``u_correct/u_store/u_macro/A_DOUT[12]``, slow corner) against 64.

=====================================  ===========  ===========
Partition figure                       Run 10       Run 11
=====================================  ===========  ===========
Setup, func, slow                      +0.241 ns    +0.176 ns
Hold, func, fast                       +0.080 ns    +0.080 ns
Hold, shift, fast                      +0.070 ns    +0.054 ns
Worst SRAM output load (slow)          61.46 fF     61.75 fF
Cells (final stage's count)            40,379       40,503
Cell area                              563,409 um2  563,954 um2
Utilization                            57.36%       57.42%
Hold buffers                           2.33%        2.28%
Input diodes                           none         319
drc run time                           2,188 s      2,146 s
Verdict                                PASS         PASS
=====================================  ===========  ===========

The worst setup path ends at ``u_correct/count[4]`` on clk_half
(``reports/11/beam_part_setup_slow_worst.txt``). The functional ECO
needed two rounds this time (run 10: three): its first round put 128 port
buffers in and hold-repaired clk_half from -0.151 ns to +0.040 ns, which
left setup at -0.395 ns (slow, clk_half); the second sized it back to
+0.132 ns on the flow's extraction, over the half margin at which the ECO
stops.

The input diodes, 155 at routing, 115 and 29 in the two functional
rounds and 20 in the shift round, were read back from the final
database: 104 of the 111 switching inputs carry a diode, but for 81 of
the 148 gates on those inputs (62 hold delay cells and 19 port buffers,
all in the crowded strip along the pins) the nearest diode on the net
stands 13 to 72 um away, center to center, where the detailed placer
put it. A diode further off still protects the net while the router joins
it below the flagged layer; the strict deck on the merged GDS (below) is
what judges that, and it found no net over.

Top
---

The top was built in 61 minutes around the partition's views. Its
routing put 716 diodes at the partition's edges and 65 beside its own
inputs' gates; one functional ECO round (63 more input diodes) left every
clock's hold positive, and one round of the shift stage did the same for
scan shift.

Its full run (eight jobs, ``reports/11/lambro_dbf_signoff.txt``) passed
30 checks: drc (2,032 s) and lvs, IR (0.107%), electrical 19 of 19, and
``levels``, which reads the partition's run. Setup is +0.980 ns (func,
slow, the reset into ``u_beam1``) and hold +0.084 ns at the fast corner
(both modes, ``u_deframer/snapshot1[14]`` to ``out_data[10]``, as run 12's
rebuild of the same sources reads it).

Flat across both levels (own check ``flat-timing``, both netlists and
sign-off's parasitics):

===========================  ==================  ==================
Flat figure                  Run 10              Run 11
===========================  ==================  ==================
Func setup, slow             +0.258 ns           +0.280 ns
Func hold, fast              +0.079 ns           +0.078 ns
                             (``u_deframer``)    (``u_beam2/u_weights``)
Shift hold, fast             +0.079 ns           +0.078 ns
Insertion, slow              4.737, 4.430,       4.730, 4.501,
                             4.395 ns            4.474 ns
Insertion, fast              2.060, 1.913,       2.057, 1.972,
                             1.883 ns            1.910 ns
Skew, slow                   0.456, 0.524,       0.437, 0.495,
                             0.378 ns            0.389 ns
Crossing skew, slow / fast   0.542 / 0.306 ns    0.434 / 0.246 ns
Partition clock pins, slow   0.116 ns            0.095 ns
Hold buffers, top / block    3.26% / 2.43%       3.59% / 2.41%
===========================  ==================  ==================

Insertion and skew are given for clk_main, clk_half and clk_qtr. The
worst crossing pair is ``u_beam0``'s clk_main to clk_half at the slow
corner (``reports/11/crossing_skew.txt``), and the partition clock pins
are furthest apart at ``u_beam0`` (0.095 ns against 0.15).

Own checks
----------

Inside ``make signoff`` every own check passed: four-state, input
latency (7.5 half cycles), each reset alone, partition utilization
(57.42%), hold-buffer area, scan shift (11 chains), the strict antenna
deck, flat timing, flat clocks, crossing skew
(``reports/11/crossing_skew.txt``) and the hold-buffer report
(``reports/11/hold_buffer_area.txt``: 786 cells in the partition, 579 in
the top, 2.41% of the block).

The strict antenna deck ran on the top's GDS with the partitions merged
(1,263 s, ``reports/11/antenna_strict.txt``) and found no net over 200:
the 221.5 net of run 10 at ``u_beam1``'s ``scan_in[1]`` is gone, and so
is the net at 201.0 in the top's strip that run 10 had within the 220
that may stand.

Release runs
------------

Once each level's record run had passed, its figures were committed in
``runs/signoff.csv`` (``d559b4b``, ``8354baa``) and the level was run again
with the release bars (``make release``: ``signoff run --release``, which
runs every check, fails on any open item and compares the main figures
with the record), each in a folder of its own under
``build/signoff-release``, with the pending list empty both times.

===========  ==========  ==========================================================
Level        Start       Verdict
===========  ==========  ==========================================================
beam_part    03:28       SIGNOFF PASS (30 passed, record among them; drc 1,009 s)
lambro_dbf   04:30       none: the machine was replaced while it ran
===========  ==========  ==========================================================

``make handoff`` was started beside the top's release run. The machine was
replaced at about 04:40 UTC, while both ran, and the clone's build folder
went with it: neither finished, and the report excerpts named above
(``reports/11/``), which had been written into the clone but not yet
committed, were lost too. The figures above were read from those reports
before the loss and from ``runs/signoff.csv`` as committed. Run 12 builds
the same sources again from a clean clone on the new machine.

Still open
----------

- The ECO's closing ``repair_design`` on the placement estimate can leave
  a round worse than it found it; it is judged only by the next round's
  extraction. This run's partition ended its first round at -0.395 ns
  after hold repair, and its second round sized it back.
- Input diodes stand up to 72 um from the gate they were placed for, where
  the detailed placer moved them out of the strip along the pins (81 of
  148 gates); the strict deck passes on this pair, but a diode that far
  off relies on the router joining it low.
- The detour buffers still leave 45 of the partition's port nets to the
  final stage to rename.
