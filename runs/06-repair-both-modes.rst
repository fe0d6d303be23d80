06: repair in both modes, and the partition's slack signed off
================================================================

.. image:: img/beam_part_final.png
   :width: 300

This run repairs the routed partition of run 04 again, now in both modes
and to the limits of the Liberty views, and builds the top around the
new partition. The partition's stages up to routing were not run again:
its database after routing is run 04's. The flow files changed since run
04 (``flow/session.py``, ``flow/cts.py``, ``flow/place.py``,
``flow/corners.tcl``, ``flow/load.tcl``) do not change what those stages
do at the partition level (the clock-tree stage was rerun on run 04's
placement in the previous round and gave identical reports; the others
were read), so their stamps were written again by hand and make went on
from the repair stage. A clean ``make`` runs every stage.

Flow changes (commits ``6928bda`` and ``708f276``)
--------------------------------------------------

* ``flow/eco.py`` has two stages. ``5_3_eco`` repairs in functional mode:
  setup by sizing with a margin (``SETUP_MARGIN``), hold with its own
  margin (``ECO_HOLD_MARGIN``), then ``repair_design`` with 20% margins
  on the placement estimate (it fails on the routed nets with RSZ-0074,
  as rebuffering does). Pins that the last extraction still found over a
  limit get a buffer of their own (``mend_limits``): beside a macro
  output over its capacitance, beside a load whose slew is over, and a
  second buffer for a driver over its fanout. ``5_3_shift`` then repairs
  hold with the shift constraints exactly as sign-off reads them, since
  OpenROAD holds one mode a session.
* Cells that existed and kept their size are locked while new and resized
  cells are legalized, so only those move and lose their wires.
* A reroute stops after ``ROUTE_ITERATIONS`` passes, and the nets at the
  router's remaining markers lose their wires and are routed again. At the
  top, a reroute of run 05 had gone round for 25 minutes at 37 markers.
* The top holds every net to 0.6 ns of slew in repair (``MAX_SLEW``): run
  05's reset nets were buffered with ``buf_1`` and ``buf_2`` stages of 1 to
  2 ns edges, within the views' default limit of 2.5 ns.
* ``scripts/flat_timing.tcl`` counted the registers of the divided clocks
  under clk_main as well, since ``all_registers -clock`` returns the
  registers of generated clocks too. Each flop now counts under its own
  clock only. Run 05's "clk_main skew 0.913 ns" was clk_main's latest
  flop against clk_half's earliest; clk_main alone spreads 0.666 ns
  across the die (run 05's netlists, read again). The damaged-tree case
  (``make clock-skew-flat-bad``) still fails as it must.

Partition
---------

Functional repair (``5_3_eco``), flow extraction at nominal capacitance:

=====================  ===============  ==========
Figure                 Before repair    Round 1
=====================  ===============  ==========
Setup, slow            -0.135 ns        +0.090 ns
Hold, slow             -0.146 ns        +0.080 ns
Hold, fast             -0.089 ns        +0.050 ns
Pins over a limit      7                0
=====================  ===============  ==========

Round 1 put 7 buffers at limit pins, 360 hold buffers and 19 buffers from
``repair_design``; 388 cells changed and 775 nets were routed again, with
no router marker and no antenna net, in 20 minutes. One round was enough
by the stage's own rules.

Shift repair (``5_3_shift``), same extraction: hold -0.322 ns slow and
-0.095 ns fast before, +0.156 ns and +0.073 ns after one round (74 cells
changed, 148 nets rerouted, 22 minutes). The misses were the tester's
inputs (``rst_main_n``, ``bcast_*``) into ``u_control``, timed from the
scan clock's mean arrival.

Final database: 40,145 cells, 560,062 um2 of cells, 57.02% of the free
area; hold buffers 752 cells, 12,280 um2, 2.19% of the cell area
(``make partition-utilization``, own check). Slack in the final stage:

======  =====  ==========  ==========
Corner  Check  clk_main    clk_half
======  =====  ==========  ==========
slow    setup  +0.278 ns   +0.102 ns
slow    hold   +0.213 ns   +0.224 ns
fast    setup  +3.208 ns   +3.079 ns
fast    hold   +0.073 ns   +0.078 ns
======  =====  ==========  ==========

Sign-off run of the partition
-----------------------------

The full ``signoff run`` (``build/signoff/beam_part``, 55 minutes, drc
3,300 s) passed every check but two:

* ``slack`` passes on every item: setup +0.074 ns and hold +0.057 ns over
  both modes and all corners. It is marked failed only because
  ``signoff/pending`` still held a row for it, which is now removed.
* ``electrical`` stays open, with far smaller misses than run 04: accumulator
  B's ``A_WEN`` at 0.600 ns of slew against 0.595 (1 pin), the correction
  macro's ``A_DOUT[11]`` at 69.4 fF against 64 (7 pins), and four ports that
  meet logic without a buffer (``cfg_data[21]``, ``cfg_valid``, ``rec_req``,
  ``scan_out[1]``). The first two are within the flow's nominal extraction
  and over only at sign-off's 1.12 x capacitance; the ports lost their
  buffers to setup repair's buffer removal.

Since then (commit ``8c88216``) the flow reads its extraction at 1.12 x
capacitance at the slow corner and 0.88 x at the fast one, as sign-off's
corners do (``flow/parasitics.py``), keeps buffers in setup repair, and
buffers every switching port in a repair round. That flow is being tried
on the same routed partition in a build of its own; this record does not
use it.

Own checks on the final partition:

==========================  ================================  ==========
Check                       Measured                          Limit
==========================  ================================  ==========
Utilization                 57.02%                            54 to 58%
Hold buffers                2.19% of cell area                under 10%
Flat timing, both modes     met at both corners; func slow    met
                            setup +0.074 ns
Clocks, partition alone     skew 0.620 ns (clk_half), 0.158   0.8 ns
                            ns (clk_main); insertion at most
                            2.902 ns; slow corner
==========================  ================================  ==========

The flat check reads the sign-off netlist and SPEF of this run in ``sta``.
Its first reading, with the kit's own Liberty files, missed setup by 0.423
ns at the slow corner (see the top's section below for the cause); the
figures above are with the Liberty views that sign-off reads.

Top level
---------

.. image:: img/lambro_dbf_final.png
   :width: 500

The top was built from its floorplan around the partition's views of this
run (written one corner a session from the final database), with the flow
of commit ``8c88216``: repair against the corner parasitics and buffers at
ports in the repair stages, as above; the stages before them are those of
``708f276``.

==========================  =======================================
Stage                       Figures
==========================  =======================================
Placement                   12,996 cells, 225,677 um2, 28.3% of the
                            strip's free area (run 05: 12,049)
Clock tree                  hold buffers 643 (4.05%); slow corner
                            insertion clk_half 4.90 to 5.32 ns,
                            clk_qtr 4.90 to 5.27 ns, clk_main 5.03 ns
Global route                no overflow; slow setup +0.056 ns
Detailed route              no marker; one antenna round, 728 diodes
Repair, func (2 rounds)     before: setup -0.721 ns slow (reset path
                            into ``ser_coef_write``), hold -0.154 ns;
                            after: setup +0.098 ns, hold +0.040 ns,
                            no pin over a view's limit; 58 pins mended
Repair, shift (1 round)     hold -0.262 ns slow, -0.171 ns fast before;
                            +0.125 ns and +0.041 ns after
Final                       15,288 cells, 270,353 um2, 33.9%
==========================  =======================================

Both repair rounds and the shift round routed clean, with no antenna net:
the marker rip-up was not needed. The slack figures of the repair stages
are at the flow's corner parasitics (capacitance times 1.12 slow, 0.88
fast). Stage times with 8 threads: placement 7 minutes, clock tree 16,
routing 25, functional repair 24, shift repair 15, final 2.

Sign-off run of the top
-----------------------

One ``signoff run --only`` of every check but ``drc``, ``mutants`` and
``record`` (``build/signoff/lambro_dbf``, 15 minutes; mutants run in CI)
and one of ``drc`` alone with two cores (``build/signoff/lambro_dbf.drc``),
since the top's extra rules took about 13 GB each in run 05's attempt. The
drc run had not ended when this record was written, about two hours in,
so drc is not judged here. Everything judged passes except:

* ``clocks``: one register's clock pin (``pulse_first``) sees 156.8 ps of
  slew at the typical corner, against 150 ps (1 of 1,702 pins).
* ``levels`` stays open while the partition's run has ``electrical`` open.

``slack`` (setup +0.787 ns, hold +0.072 ns, timed by the partition's
views), ``electrical`` and ``lvs`` pass on every item; they were marked
failed only by their pending rows, now removed. Sign-off notes that the
partition's inputs are not checked for antennas, for want of
``ANTENNAGATEAREA`` in its abstract; the flow puts a diode beside each
(716), and the stricter antenna deck that would show them in the GDS was
not run.

Flat timing across the hierarchy (``make flat-timing``, own check), both
levels' sign-off netlists and parasitics read flat in ``sta`` with the
Liberty views that sign-off reads:

=======  ======  ===========  ==========
Mode     Corner  Setup        Hold
=======  ======  ===========  ==========
func     slow    +0.108 ns    +0.036 ns
func     fast    +3.088 ns    +0.031 ns
shift    slow    +22.039 ns   +0.176 ns
shift    fast    +29.716 ns   +0.057 ns
=======  ======  ===========  ==========

All four pass; run 05's setup miss of 0.953 ns on the reset path is gone
with the top's repair, and its hold misses with the shift stage.

The flat check had read the kit's own Liberty files (revision 0.1.4 of the
standard cells), while sign-off reads the flow platform's copies (0.1.3).
With the kit's files the partition alone missed setup by 0.423 ns on the
covariance unit's ``powers`` fan-out; with the platform's it reads
+0.074 ns, sign-off's figure to the picosecond. The check now reads the
platform's views. The flow's own stages still read the kit's files, so
their slack figures are a little pessimistic against sign-off's.

Flat clock figures at the slow corner (``make clock-skew-flat``, own
check, sign-off's Liberty views; excerpt in
``runs/reports/06/lambro_dbf_clocks_slow.txt``):

=========  ==========  ==========  ==========
Clock      Min (ns)    Max (ns)    Skew (ns)
=========  ==========  ==========  ==========
clk_main   5.273       5.956       0.684
clk_half   5.064       5.699       0.635
clk_qtr    5.201       5.406       0.205
=========  ==========  ==========  ==========

Skew is met within each clock and at every crossing (at most 0.798 ns,
clk_half into clk_main in ``u_beam3``), and each partition's two clock pins
are reached within 0.072 ns of each other. Insertion misses the 5.1 ns
budget by up to 0.86 ns. The partitions' pins are reached at 3.11 to 3.20
ns; behind them the partition's own trees take up to 2.57 ns (clk_half)
and 2.76 ns (clk_main). In the partition, clk_half goes through a trunk
buffer, a delay cell at its band tap (about 0.5 ns) and six levels of
buffers, and clk_main through eight delay cells (1.85 ns) that hold it to
clk_half's mean arrival. At the top, the path to the pins is the clock
mux, the root buffers, the clock gate, the alignment head and ten trunk
buffers, plus up to 0.47 ns of delay that holds each partition's two pins
together. Closing the budget needs both trees shorter: the partition's
band taps balanced by the trees' own levels rather than delay cells, which
then shortens the clk_main chain with it, and the top's pins fed from a
common point near each partition.

Trial: the partition's repair against corner parasitics
-------------------------------------------------------

The repair of commit ``8c88216`` and later (capacitance times 1.12 at the
slow corner and 0.88 at the fast one, no buffer removal in setup repair, a
buffer at every switching port, up to three antenna rounds) was run on the
same routed partition (run 04's) in a build of its own, outside
``build/``. It is not the partition of record: the top above is built
around the partition of the sections before.

======================  ====================  ====================
Functional repair       Before                After round 3
======================  ====================  ====================
Setup, slow             -0.390 ns             +0.094 ns
Hold, slow / fast       -0.088 / -0.126 ns    +0.095 / +0.080 ns
Pins over a limit       23                    0
======================  ====================  ====================

Round 1 put buffers at 23 limit pins and 98 ports and changed 542 cells;
rounds 2 and 3 changed 18 and 6. The three rounds took 37, 26 and 16
minutes. At the slow corner the flow now reads 0.25 ns worse than with
nominal wires, which is about the gap that run 04 saw between the flow and
sign-off. Shift repair started at hold -0.191 ns slow and -0.096 ns fast;
its reroute broke the antenna rule on 10 nets, and one diode round left
2, which stopped the stage (hence the three rounds now).
Two more diode rounds cleared them. After one shift round, hold was
+0.256 ns slow and +0.077 ns fast.

The trial's final database has 40,335 cells, 562,820 um2 of cells (57.3%
of the free area). A ``signoff run --only`` of placement, antenna,
parasitics, electrical, slack, corners, constrained, clocks, sdc and routing
on it (``build/signoff/beam_part.trial``, with a copy of the partition's
configuration that names the trial's files) passed every one of them:
``electrical`` 19 of 19 items, ``slack`` 30 of 30 with setup +0.176 ns and
hold +0.091 ns. It was not a full run (drc, lvs and the rest were not run
on it), so the partition is not signed off by it; the next round takes
this flow as the partition of record, writes its views and builds the top
around them.
