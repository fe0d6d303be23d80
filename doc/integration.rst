Lambro-DBF integration
======================

Lambro-DBF is placed on the chip as one hard block, ``lambro_dbf``, with
its four beam partitions (``u_beam0`` to ``u_beam3``) merged into its GDS.
The chip sees the block's pins, its supply straps on TopMetal2 and one
clock pin, and times it from its netlist, parasitics and constraints.
``make handoff`` builds every view into ``build/handoff/`` from the
signed-off pair and reads each one back (see `Views and corners`_). What
the ports do is specified in *Lambro-DBF interface*, and the internal
design and budgets in *Lambro-DBF plan*. This note gives what the chip
needs on top of those.

Figures are those of release 2.1, run 19, whose record gives the reports
they come from, except in section `Release 2.2`_, which gives run 20's. Release 2.1 fixes two faults of release 2.0's logic and
gives every spare flop a clock point, and section `Release 2.1`_ gives
what it changes for the chip against release 2.0. Release 2.0 was a respin
of the base layers (section `Release 2.0`_), and release 1.2 was release
1.1 with ECO 1 on its top (section `ECO 1`_).

Outline and pins
----------------

The block is 3,948.96 x 2,131.92 um. The four partitions stand in a row
along the north edge at x = 10.08, 998.88, 1,987.20 and 2,975.52 um
(y = 226.80 um), each 963.36 x 1,893.78 um, and the top's own logic fills
the 200 um strip below them (*Lambro-DBF plan*, section Floorplan). The input bus enters on the west edge and the output
bus leaves on the east edge, both within the strip.

Every signal pin is a 0.2 x 0.8 um rectangle at the die edge. The
floorplan spreads each group evenly between its ends, with at least
1.92 um between south pins and 0.84 um between side pins, on the 0.48 um
site grid along the south edge and the 0.42 um track grid up the sides.
The exact positions are in ``lef/lambro_dbf.lef``.

========================================  ======  =========  ======================  ==============
Pins                                      Edge    Layer      Along the edge (um)     Apart (um)
========================================  ======  =========  ======================  ==============
``in_data[47:0]``, ``in_phase``,          west    Metal3     y = 22.68 to 202.44     3.36 to 3.78
``in_type[1:0]``, ``in_valid``
``out_data[63:0]``, ``out_last``,         east    Metal3     y = 22.68 to 202.86     2.52 to 2.94
``out_phase``, ``out_valid``
``rst_n``, ``test_mode``, ``scan_en``,    south   Metal4     x = 89.28 to 1,890.72   138.24 to 138.72
``scan_in[10:0]``
``clk_main``, ``scan_clk``                south   Metal4     x = 1,973.28, 1,975.20  1.92
``scan_out[10:0]``                        south   Metal4     x = 2,076.48 to         176.16 to 176.64
                                                             3,840.48
``VDD``, ``VSS``                          face    TopMetal2  28 straps of each net   75.6 pitch
========================================  ======  =========  ======================  ==============

Within a group the pins follow the port order, bus bits from 0 upwards
(``in_data[0]`` is the lowest pin on the west edge, ``scan_in[0]`` the
westmost scan input).

Keep-outs
---------

The top routes signals on Metal2 to TopMetal1 and carries its supply on
TopMetal2 (*Lambro-DBF plan*, section Power). The abstract therefore
blocks Metal1 to TopMetal1 over the whole block, from y = 0 to 2,120.58 um,
the partitions' north edge. Nothing of the block lies in the 11.34 um band
above that line, so write_abstract_lef leaves it open. TopMetal2 carries
only the supply straps, and the abstract has no blockage on it, so that the
chip's grid can meet the straps on the same layer. A chip wire may cross
the block on TopMetal2 between the straps, where the block has no shape.

The abstract gives no halo. The block's rows start 10.08 um inside the
west and east edges and 11.34 um inside the south edge, and that margin
holds only the pins. Because the blockage reaches the edge, the chip
reaches the side pins on Metal3 and the south pins on Metal4 from outside
the outline. Inside
the block each partition has a 12.5 um halo, so the 25 um channels between
partitions hold no cells, only the top's TopMetal1 supply stripes.

Power
-----

``VDD`` and ``VSS`` are 28 horizontal TopMetal2 straps each, 2.2 um wide
at a pitch of 75.6 um, each VDD strap 6.2 um above its VSS strap (4.0 um
apart). The lowest VSS strap is at y = 23.84 um and the highest VDD strap
at y = 2,071.24 um. Every strap runs from x = 10.08 to 3,938.88 um, so
the chip's grid meets them at their west and east ends, 10.08 um inside
the outline. Below them, Metal4 stripes feed the strip's rails, TopMetal1
stripes in the channels join the straps to the strip's grid, and each
partition's TopMetal1 supply pins meet the straps by TopVia2.

The specification allows 3% static drop on each rail and shares it
between the levels (*Lambro-DBF plan*, section Power).

==============  =====  =============================  ===================================
Level           Share  Measured by sign-off           Supplied at
==============  =====  =============================  ===================================
``beam_part``   1.5%   0.083% (run 19)                its 13 TopMetal1 pins of each net
``lambro_dbf``  1.5%   0.111% (run 19)                its 28 TopMetal2 straps of each net
==============  =====  =============================  ===================================

Both figures assume ideal supplies at those pins, so the drop in the
chip's own grid up to the straps is not part of the block's 3%. Sign-off
gives 91.01 mW for the block under the workload run at the typical corner
(run 19).

Clocks
------

``clk_main`` enters at the middle of the south edge, beside
``dbf_clocks``, and ``scan_clk`` 1.92 um east of it. Both are driven in
sign-off by an ``sg13g2_buf_8``. The clock mux ``u_clocks/u_mux``
(``sg13g2_mux2_2``) selects ``scan_clk`` while ``test_mode`` is high, and
three ``sg13g2_slgcp_1`` clock gates behind it make the functional clocks
(*Lambro-DBF plan*, section Clocks and reset). ``test_mode`` must be
static, and the chip holds ``scan_clk`` low outside test and ``clk_main``
low while it shifts.

=============  ========  ======================================  ==============================  ==============================
Clock          Period    Source                                  Insertion, flat (slow / fast)   Skew, flat (slow / fast)
=============  ========  ======================================  ==============================  ==============================
``clk_main``   8.6956    pin ``clk_main``                        3.633 / 1.576                   0.214 / 0.129
``clk_half``   17.3912   ``u_clocks/u_gate_half/u_cell/GCLK``    3.750 / 1.704                   0.355 / 0.274
``clk_qtr``    34.7824   ``u_clocks/u_gate_qtr/u_cell/GCLK``     3.745 / 1.592                   0.232 / 0.120
``scan_clk``   40.0      pin ``scan_clk``, shift mode only       not budgeted                    not budgeted
=============  ========  ======================================  ==============================  ==============================

Periods are in ns, and insertion delay is from the block's ``clk_main``
pin to the registers of both levels, at most 5.1 ns, with skew at most
0.8 ns (*Lambro-DBF plan*, section Clock budgets). The worst skew at a
crossing register is 0.291 ns at the slow corner (clk_main to the top's
own clk_half registers) and 0.235 ns at the fast one (``u_beam2``, clk_main
to clk_half). The release figures are in ``reports/crossing_skew.txt``.

A chip register that talks to the block sees the block's registers late by
their insertion delay. The port budgets count from the mean arrival at the
block's own registers, in ns after the edge at the ``clk_main`` pin. The
table gives that mean over every flop of both levels, from flat timing
of run 19 at each corner (``make clock-means``, ``scripts/clock_means.tcl``,
report ``runs/reports/19/clock_means.txt``). Sign-off of the top alone reads the partitions as views and takes
the mean over the top's own registers, which is earlier, and the top's
repair allows for the difference (*Lambro-DBF plan*, section Clock
budgets).

============  ====================================  ====================================
Clock         Mean arrival, slow (ns)               Mean arrival, fast (ns)
============  ====================================  ====================================
``clk_main``  3.603                                 1.555
``clk_half``  3.627                                 1.620
``clk_qtr``   3.600                                 1.514
============  ====================================  ====================================

For example, if the chip's tree reaches the ``clk_main`` pin 1.0 ns after
its root, the block's registers see a clk_qtr edge 1.0 ns plus the clk_qtr
mean arrival after that edge at the root, and ``in_data`` launched on that
edge must reach the pin between 2.0 and 15.6 ns later.

Inside the block the tree has a root at each clock gate. Each partition's
``clk_main`` and ``clk_half`` pins get trunks of their own, reached
together, and the top delays its own registers to the partitions' mean
arrival, which counts the latency inside the partition. In
``lib/beam_part_slow.lib`` the shortest and longest rising clock paths
are 1.623 and 1.845 ns from ``clk_half`` (midpoint 1.734 ns) and 1.554 and
1.703 ns from ``clk_main`` (midpoint 1.628 ns). The tree builder's own use
of that latency is turned off (``flow/lambro_dbf.mk``). The partition was
hardened with 0 to 0.15 ns of source latency on each clock pin, so the top
must reach one partition's two pins within 0.15 ns of each other. The flat
check measures 0.060 ns (``u_beam0`` and ``u_beam1``, slow corner) at
worst. Seen from its pins, the partition's mean insertion delay to its
registers is 1.677 ns for clk_main and 1.753 ns for clk_half at the slow
corner, and 0.720 and 0.826 ns at the fast one (``beam_part_slow.latency``
and ``beam_part_fast.latency``, written with the views by
``flow/views.tcl``, one corner a session).

In the block each pair of partition pins hangs on one ``sg13g2_buf_16``.
The partition's views are written with the edge that this trunk gives the
pins at each corner (``CLOCK_PIN_EDGE`` in ``flow/beam_part.mk``), and
``make pin-edge`` fails if any partition clock pin of the final top sees a
slower one. The partition's own sign-off still drives its clock pins with
an ``sg13g2_buf_8``, because sign-off requires a driving cell on every
port. Only the views take the measured edge.

======  ====================  ================================
Corner  Edge in views (ns)    Slowest pin, run 19 (ns)
======  ====================  ================================
slow    0.130                 0.1278 (``u_beam2/clk_half``)
typ     0.089                 0.0874 (``u_beam2/clk_half``)
fast    0.066                 0.0643 (``u_beam2/clk_half``)
======  ====================  ================================

Phase outputs
-------------

The neighbours run their bus on their own clk_qtr and align it with
``in_phase`` (west edge, for the downconverter) and ``out_phase`` (east
edge, for the moment processor). Both come from one clk_main register near
the west edge, and the east pin is reached through buffers, timed to the same
4.3 ns budget. They are high for exactly the main cycle that ends with a
clk_qtr edge of the block (*Lambro-DBF interface*, section Clocks and phase).
A neighbour samples the output on its own clk_main and takes the edge at
which it sees it high as a clk_qtr edge, then counts four main cycles per bus
cycle from there. For example, a downconverter that sees ``in_phase`` high at
its main edge n launches beats at n, n + 4, n + 8 and so on, and the block
takes each one at the next of those edges, provided it arrives 2.0 to 15.6 ns
after the edge that launched it.

In reset the outputs are low from edge A+5, and they go high first at
S+12, in the cycle before the first clk_qtr edge out of reset
(*Lambro-DBF interface*, section Reset). A neighbour that re-aligns on
every high level therefore also follows a reset.

Reset
-----

``rst_n`` is a synchronous, active-low chip reset sampled on clk_main,
with an input budget of 4.3 ns as both minimum and maximum. The block
stretches any low level to at least eight main cycles, keeps dividing for
the first four, and releases its domains in the order main, half, qtr. The
edge-by-edge sequence, with the first beat taken 13 main edges after the
last low sample, is in *Lambro-DBF interface*, section Reset. The
sequencer in ``u_clocks`` drives three domain resets from clk_main
registers.

================  ========  ===================================================
Reset             Domain    Holds in reset
================  ========  ===================================================
``rst_main_n``    clk_main  in each partition, the weight port, the weight read
                            counter and the lane steering
``rst_half_n``    clk_half  the serializer, equalizer, broadcast copies and the
                            merge's partition reads, and in each partition the
                            counters, tags, averager, correction, covariance,
                            correction queue and record buffer, with the
                            1024-word memories disabled
``rst_qtr_n``     clk_qtr   beat parsing, pulse framing, dwell and packet state,
                            error counts and status, and the ``out_*`` registers
================  ========  ===================================================

What reset clears and what survives it (the memories' contents) is listed
in the same section. Because the block has one reset input, its domains
always enter reset together.

Port budgets
------------

Every delay counts from the mean clock arrival at the block's registers
(*Lambro-DBF interface*, section Block ports). Inputs are driven by an
``sg13g2_buf_4`` (the clock pins by an ``sg13g2_buf_8``), and every output
drives 10 fF.

=========================================  ====  =====  ========  ========  ========
Ports                                      Dir   Mode   Clock     Min (ns)  Max (ns)
=========================================  ====  =====  ========  ========  ========
``in_data``, ``in_type``, ``in_valid``     in    func   clk_qtr   2.0       15.6
``out_data``, ``out_valid``, ``out_last``  out   func   clk_qtr   0.0       13.9
``rst_n``                                  in    func   clk_main  4.3       4.3
``in_phase``, ``out_phase``                out   func   clk_main  0.0       4.3
scan ports of chains 0, 3, 5, 7, 9         both  func   clk_main  0.0       1.74
scan ports of chains 1, 4, 6, 8, 10        both  func   clk_half  0.0       3.48
scan ports of chain 2                      both  func   clk_qtr   0.0       6.96
every input                                in    shift  scan_clk  0.0       8.0
every output                               out   shift  scan_clk  0.0       8.0
=========================================  ====  =====  ========  ========  ========

The chains carry no data in functional mode, and their ports get 20% of
their chain clock's period only so that no port is left unconstrained. In
functional mode ``test_mode``, ``scan_en`` and ``scan_clk`` are held at 0.
In shift ``test_mode`` and ``scan_en`` are held at 1 and ``clk_main`` at 0,
and the tester drives and samples every port on ``scan_clk``.

Scan
----

Full scan with eleven chains, each inside one clock domain of one level,
shifted on ``scan_clk`` at 25 MHz with ``test_mode`` and ``scan_en`` high.
Chains 3 + 2p and 4 + 2p belong to partition ``u_beamp`` (p = 0 to 3).

=========  ============================  ======  ===============================
Chain      Domain                        Flops   Ports
=========  ============================  ======  ===============================
0          top clk_main                  15      ``scan_in[0]``, ``scan_out[0]``
1          top clk_half                  1,306   ``scan_in[1]``, ``scan_out[1]``
2          top clk_qtr                   393     ``scan_in[2]``, ``scan_out[2]``
3 + 2p     ``u_beamp`` clk_main          412     ``scan_in[3+2p]``, ``scan_out[3+2p]``
4 + 2p     ``u_beamp`` clk_half          2,413   ``scan_in[4+2p]``, ``scan_out[4+2p]``
=========  ============================  ======  ===============================

The lengths are those of the placement report (``4_place/summary.json`` of
each level). The longest chains take 2,413 shift cycles, 96.5 us at 40 ns.
``make scan-shift`` shifts through every chain of both final netlists.

Views and corners
-----------------

``make handoff`` copies and writes the views into ``build/handoff/`` (the
folder is set by ``HANDOFF``), then reads each one back.

==================================  ==============================================================
File                                Contents
==================================  ==============================================================
``gds/lambro_dbf.gds``              the block, with cell ``beam_part`` placed four times
``gds/beam_part.gds``               the partition alone
``lef/lambro_dbf.lef``              the block's abstract (write_abstract_lef of the final database)
``lef/beam_part.lef``               the partition's abstract, as the top was built with it
``lib/beam_part_CORNER.lib``        the partition's timing model at each corner
``netlist/LEVEL.v``                 logic netlist of each level, without physical-only cells
``netlist/LEVEL.pg.v``              the same with ``VDD`` and ``VSS``, for LVS
``spef/LEVEL_CORNER.spef``          sign-off's extracted parasitics of each level
``sdc/LEVEL_MODE_CORNER.sdc``       constraints of each level, mode and corner, all values resolved
``reports/crossing_skew.txt``       skew at every crossing register, per partition and corner
``reports/hold_buffer_area.txt``    hold buffers of both levels against their cell area
``MANIFEST.txt``                    every file with its size, sha256 and commit, and the tools
==================================  ==============================================================

======  ===================  ===================  =======  ==============
Corner  Standard cells       SRAMs                Wires    Used for
======  ===================  ===================  =======  ==============
slow    ``slow_1p08V_125C``  ``slow_1p08V_125C``  x 1.12   setup and hold
typ     ``typ_1p20V_25C``    ``typ_1p20V_25C``    nominal  clock-pin slew
fast    ``fast_1p32V_m40C``  ``fast_1p32V_m55C``  x 0.88   hold
======  ===================  ===================  =======  ==============

The project's constraints count their port budgets from the register
nearest the mean clock arrival, which the sign-off command's ``sdc.tcl``
picks at each corner. The written files name that register with
``-reference_pin``, so each corner has a file of its own, and the three
files of one mode differ only in that pin. Each corner is timed in a
session of its own, because with several corners in one session OpenSTA
times a generated clock's capture path with another corner's delays. The
files set propagated clocks, so they belong with the netlist and SPEF.
Sign-off also times recovery, removal and clock-gating checks, and so do
the hand-off checks. These are settings of the timer, not of the SDC.

A few things about the netlists and SPEF are easy to miss:

- Instance and net names are flat and hold ``/``, as escaped identifiers in
  the netlists. The SPEF files use ``|`` as their divider, so those names
  stay whole.
- Sign-off scales capacitance per corner in the SPEF header
  (``*C_UNIT 1.12 PF`` at slow, ``0.88 PF`` at fast), so a reader must
  honour the unit.
- The top's SPEF holds the top's nets only. For flat timing, link both
  netlists and read ``spef/beam_part_CORNER.spef`` once for each
  partition with ``-path u_beam0`` to ``-path u_beam3``, as
  ``scripts/flat_timing.tcl`` does.

The read-back checks are these:

- Every file matches its line in ``MANIFEST.txt``, and the GDS, the
  partition's views, the constraints and the top's database are the very
  files that the two sign-off runs read (by sha256).
- KLayout reads both GDS files. Each must have one top cell and an outline
  equal to its LEF size, and the top must place four ``beam_part`` cells
  whose content is that of ``gds/beam_part.gds``.
- OpenROAD reads every LEF, Liberty file and netlist and links each level.
  The abstract's pins must be the netlist's ports, and the partition
  models' pins the partition abstract's. OpenROAD reads no supply pins
  from a netlist, so the views script checks that every instance of each
  ``.pg.v`` connects ``VDD`` and ``VSS`` and that it has the instances of
  the logic netlist.
- Each written SDC uses SDC commands alone, with nothing to substitute.
  Timed with its corner's SPEF, it must give the worst setup and hold slack
  of every clock, within 1 ps and on the same endpoints, that the
  project's constraints give in the same session setup. The worst figures
  of the release pair, in ns from run 19's sign-off runs, are

==============  =====  ===============================  ==============================
Level           Mode   Setup, slow                      Hold, fast
==============  =====  ===============================  ==============================
``lambro_dbf``  func   +1.127                           +0.081
``lambro_dbf``  shift  +24.610                          +0.081
``beam_part``   func   +0.171                           +0.080
``beam_part``   shift  +22.115                          +0.080
==============  =====  ===============================  ==============================

These rest on the partition's timing models at the top level, so the top's
rows are estimates. The flat figures across both levels are
+0.171 ns for functional setup at the slow corner and +0.080 ns for
functional hold at the fast corner (run 19, own check ``flat-timing``).

``make handoff-bad`` damages a copy of the views (clk_half faster in one
SDC, ``sdc.tcl`` sourced in another, a SPEF removed, the partition's GDS in
place of the top's, the logic netlist in place of one with supply pins)
and fails unless the checks catch each fault.

Tools and kit
-------------

The pair was built with the installed OpenROAD 26Q2, Yosys 0.69+post and
KLayout 0.30.8, and signed off with signoff 1.6d. The IHP SG13G2 PDK under
``$PDK_ROOT/ihp-sg13g2`` carries no release number, and the latest
heading of its changelog is "[Unreleased] - 2024-10-14". The flow's stages,
sign-off's timing and the hand-off checks read the flow platform's
standard-cell Liberty files (revision 0.1.3), and the SRAMs' Liberty
files from the kit.
``MANIFEST.txt`` records the versions each hand-off was made with.

ECO 1
-----

ECO 1 adds one status field: bits 23:20 of the status word count the
dwells abandoned since the previous status word (*Lambro-DBF interface*,
section Output records). It is a change of the top's deframer and status
path only. No pin, port budget, clock, supply or view format changes, the
partition's views are release 1.1's own, and ``make handoff-eco`` checks
both (partition views by checksum, the top's LEF pin by pin). The chip
takes the ECO'd top's GDS, netlists, SPEF and resolved SDC from
``build/handoff-eco/``, whose manifest names the ECO.

Release 1.2's top, as run 14 built it, differs from release 1.1's in
these figures (sign-off's, and the own checks' flat figures across both
levels):

==============================  ===================  ====================
Figure                          Release 1.1          Release 1.2
==============================  ===================  ====================
Top setup, func, slow           +0.980 ns            +0.690 ns
Top hold, fast, both modes      +0.084 ns            +0.084 ns
Flat setup, func, slow          +0.280 ns            +0.256 ns
Flat hold, func, fast           +0.078 ns            +0.080 ns
Insertion, slow, at most        4.730 ns             4.694 ns
Skew, slow, at most             0.495 ns             0.496 ns
Crossing registers, slow/fast   0.434 / 0.246 ns     0.389 / 0.227 ns
Static IR drop, top             0.107%               0.107%
Power, workload, typical        90.53 mW             90.54 mW
==============================  ===================  ====================

Release 1.2's flat hold worst is +0.080 ns at
``u_beam0/u_correct/u_store/u_macro/A_DIN[55]`` (func and shift, fast),
and its flat setup worst runs from ``rst_half_n`` into ``u_beam0``
through one of the ECO's hold delay cells (run 14's record).

A face still on release 1.1 reads zero in bits 23:20 and counts an
abandoned dwell only as a protocol error, so it reads the same as an ECO 1
face that saw one stray end beat. The moment processor must therefore know
the release of every face that it reads. Bits 23:20 saturate at 15, and
the difference between protocol errors and abandons is exact only while
bits 23:20 are under 15 and bits 55:48 under 255.

Release 2.0
-----------

Release 2.0 keeps the outline, every pin of the top and its order, the
port budgets and the supply straps. The hand-off compares the top's LEF
pins with release 1.2's (``make handoff``, check ``pins``). Three things
change for the chip.

- Status bits 23:20 (abandoned dwells) are part of the base design, with
  the function that ECO 1 gave them in release 1.2.
- Both levels carry spare cells for metal-only changes: 24 groups in each
  partition and 16 along the top's strip, each with a scan flop with
  reset, buffers, inverters, nand2, nor2, a21oi, o21ai, mux2 and xor2,
  inputs held low by tie cells and outputs open (*Lambro-DBF plan*,
  section Spare cells). They are named ``spare_*``, are in no scan chain
  and on no clock, and a chip-level check that counts flops without a
  clock must leave them out.
- The clocks are balanced by the trees, so the partition's internal
  latency is shorter and the top reaches the partitions' pins earlier.
  The midpoint of the partition's shortest and longest clk_half path is
  1.757 ns at the slow corner (release 1.1 and 1.2: 2.143 ns), and the
  block's flat insertion delay fell from 4.694, 4.504 and 4.507 ns to
  3.744, 3.757 and 3.602 ns (clk_main, clk_half, clk_qtr). The mean
  arrivals at the block's registers, from which the port budgets count,
  are 0.68 to 0.98 ns earlier at the slow corner and 0.27 to 0.42 ns
  earlier at the fast one than release 1.1's (run 12; section
  `Clocks`_). No delay cell is left on any clock path.

==============================  ===================  ====================
Figure                          Release 1.2          Release 2.0
==============================  ===================  ====================
Top setup, func, slow           +0.690 ns            +0.868 ns
Top hold, fast, both modes      +0.084 ns            +0.081 ns
Flat setup, func, slow          +0.256 ns            +0.159 ns
Flat hold, func, fast           +0.080 ns            +0.068 ns
Insertion, slow, at most        4.694 ns             3.757 ns
Skew, slow, at most             0.496 ns             0.327 ns
Crossing registers, slow/fast   0.389 / 0.227 ns     0.313 / 0.149 ns
Partition clock pins apart      0.050 ns             0.100 ns
Static IR drop, top             0.107%               0.107%
Power, workload, typical        90.54 mW             90.22 mW
==============================  ===================  ====================

Release 2.2
-----------

Release 2.2 keeps the outline and every pin of the top and its order
(``make handoff``, check ``pins``), and the partition's outline (sign-off's
``die_area_um2`` goal). One
partition gate changes: the weight read resume after a lone
``rst_main_n`` judges ``rst_half_n`` only at clk_half edges (*Lambro-DBF
interface*, Partition ports). At the top both partition resets come from
one sequencer, so the chip sees no change in behaviour. Both levels were
rebuilt, so every view, netlist, parasitics file and GDS is new. Run 20's
figures that differ from the tables above:

======================================  ===================  ===================
Figure                                  Release 2.1 (r19)    Release 2.2 (r20)
======================================  ===================  ===================
Top setup, func, slow / hold, fast      +1.127 / +0.081 ns   +0.984 / +0.084 ns
Flat setup, func, slow                  +0.171 ns            +0.282 ns
Flat hold, fast, func / shift           +0.080 / +0.053 ns   +0.042 / +0.042 ns
Flat insertion, slow, at most           3.750 ns             3.896 ns
Crossing registers, slow / fast         0.291 / 0.235 ns     0.260 / 0.180 ns
Partition clock pins apart              0.060 ns             0.113 ns
Pin edge, slow / typ / fast             0.1278 / 0.0874 /    0.1270 / 0.0869 /
                                        0.0643 ns            0.0640 ns
Static IR drop, partition / top         0.083 / 0.111%       0.068 / 0.103%
Power, workload, typical                91.01 mW             91.89 mW
======================================  ===================  ===================

The clock means, the partition's latency files and its Liberty clock paths
above are run 19's; run 20's are in its build and were not copied here.

Release 2.1
-----------

Release 2.1 keeps the outline, every pin of the top and its order, the
port budgets, the supply straps and the format of every view. The
hand-off still compares the top's LEF pins with release 1.2's. Four
things change for the chip.

- Two faults of the logic are fixed (*Lambro-DBF interface*, sections
  Dwells and Partition ports). A lone ``rst_main_n`` at a partition's pins
  that ended inside a pulse left every later gate of the pulse and its
  dwell with the lanes' last sums. The weight reads now pick up again in
  step with the sample count at the first main edge out of the reset.
  A dropped pulse was framed by the gate count register and could swallow
  the packets and dwells behind it. It now ends at its own end beat, or
  after the 64 x G beats that the gate count register gives if that comes
  first. The first fix adds one clk_main register to each partition, and
  chains 3, 5, 7 and 9 are one flop longer than in release 2.0 (section
  `Scan`_).
- Every spare flop can be hooked up. Each partition keeps a flop in 23 of
  its 24 spare groups and the top in 14 of its 16. A group with no
  register within 225 um has none (the partition's g23, the top's g14 and
  g15). Every spare flop has a clock point, a reset, a chain neighbour and
  a scan enable within that reach (``make spare-hookup``, 23 of 23 and 14
  of 14 in run 19). A clock point is a leaf with a free slot or a tree
  buffer kept with no load and ``dont_touch`` (*Lambro-DBF plan*, section
  Clock points). Such buffers number 12 in each partition and 23 at the
  top, most of them named ``clkpt_*``. A chip-level check that removes or
  reports unloaded buffers must leave them alone.
- The partition's views take the edge that the top's trunk gives the
  partition clock pins at each corner, where release 2.0's views took an
  ideal edge (section `Clocks`_). A chip-level run that times the block
  with the partition models rather than flat therefore no longer sees the
  partitions' registers about 0.05 ns early.
- The mean arrivals at the block's registers, from which the port budgets
  count, have moved by up to 0.123 ns (clk_qtr at the slow corner, later
  than in release 2.0). Bus timing closed against release 2.0's arrivals
  must be checked again against those in section `Clocks`_.

=======================================  ===================  ====================
Figure                                   Release 2.0          Release 2.1
=======================================  ===================  ====================
Top setup, func, slow                    +0.868 ns            +1.127 ns
Top hold, fast, both modes               +0.081 ns            +0.081 ns
Flat setup, func, slow                   +0.159 ns            +0.171 ns
Flat hold, func, fast                    +0.068 ns            +0.080 ns
Flat hold, shift, fast                   +0.068 ns            +0.053 ns
Insertion, slow, at most                 3.757 ns             3.750 ns
Skew, slow, at most                      0.327 ns             0.355 ns
Crossing registers, slow/fast            0.313 / 0.149 ns     0.291 / 0.235 ns
Partition clock pins apart               0.100 ns             0.060 ns
Mean arrival of clk_qtr, slow/fast       3.477 / 1.487 ns     3.600 / 1.514 ns
Clock pin edge in the views, slow        ideal                0.130 ns
Spare flops hooked up, partition/top     17 of 24, 7 of 16    23 of 23, 14 of 14
Static IR drop, top                      0.107%               0.111%
Power, workload, typical                 90.22 mW             91.01 mW
=======================================  ===================  ====================

Open
----

- The two reports come from the release run. ``make handoff`` fails while
  either is missing from ``runs/reports/RUN/`` (``REPORT_RUN``).
- No timing model of ``lambro_dbf`` is delivered. The chip times the block
  from its netlist, SPEF and constraints, and the top's slack with the
  partition models is an estimate until it is timed flat.
- One SDC per mode for all corners is not delivered, since OpenSTA times
  the generated clocks wrongly with several corners in one session.
- Flat hold at the fast corner is +0.080 ns in functional mode, on
  ``u_beam3/u_covariance/u_store_b/u_macro/A_ADDR[9]``, and +0.053 ns in
  shift, on ``out_data[28]``, the block's worst hold slack (run 19).
- The static IR figures leave out the chip's grid, and no chip-level run
  has yet placed the abstract or routed to its pins.
- The flow's stages and sign-off read the same standard-cell Liberty
  (revision 0.1.3), but the flow's own extraction differs from sign-off's,
  so the flow's slack figures differ a little from these.
