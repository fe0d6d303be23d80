04: partition to GDS, and the top built around it
=================================================

.. image:: img/beam_part_final.png
   :width: 300

The partition was taken through the clock tree, routing, timing repair on
extracted parasitics and the final database with 8 threads, with the flow
of commit ``2102722``. Its stages ran before the top's clock trunks and the
buffers at the partitions' outputs were added to ``flow/cts.py`` and
``flow/place.py``; both do nothing at the partition level. The figures come
from the reports under ``build/beam_part/reports/`` and from the sign-off
run in ``build/signoff/beam_part/``.

Floorplan
---------

Run 03 left 1,050 gcells of overflow because every net between the logic
under one macro and the macro above it had to cross the column, and the
global router sent such nets straight over the macros, where no upright
track exists. Two changes removed the crossings.

Accumulator A is now mirrored, so both accumulators face the covariance
channel between them, and the correction macro stands on accumulator A
with only the halos between (the rows there are removed west of the side
strip). This took away the accumulator B bus over accumulator A and the
empty 110 um channel, so the partition shrank to 963.36 x 1,893.78 um and
the planned utilization is 56.0% again.

The nets that still join two bands of the column (632 of them, mostly the
averager's results and configuration into ``u_correct``, the corrected
samples into ``u_covariance`` and the records back to the pins) get a
buffer in the side strip on the driver's side of the first macro and one
beside each band of loads (``flow/detour.py``). clk_half, whose registers
lie in three bands, gets a trunk buffer at its pin and a tap per band in
the strip. The tree builder buffers the trunk along its Steiner points,
over the macros too, so those buffers are removed again and the taps are
fixed in the strip. Delay cells at the taps then bring the bands' mean
arrivals together.

=========================  ================  ==================
Figure                     Run 03            Run 04
=========================  ================  ==================
Partition die (um)         1003.2 x 1942.92  963.36 x 1893.78
Planned utilization        49.7%             56.0%
Global route overflow      1,050             0
=========================  ================  ==================

Clock tree
----------

From ``5_1_cts/summary.json``, placement parasitics:

==========  ======  ========  ========  =========
Clock       Corner  Min (ns)  Max (ns)  Skew (ns)
==========  ======  ========  ========  =========
clk_main    slow    2.594     2.745     0.151
clk_half    slow    2.362     2.704     0.342
clk_main    fast    1.147     1.231     0.085
clk_half    fast    1.227     1.492     0.265
==========  ======  ========  ========  =========

The trunk and taps add about 0.7 ns of insertion over run 03. Hold repair
added 318 buffers (5,193 um2, 0.94% of the cell area), and the cell area
after the tree and repair is 551,628 um2 (56.2% of the free area).

Routing and repair
------------------

Global routing had no overflow. Detailed routing ended with no violations
after six iterations (23 minutes), and one antenna round with 170 diodes
left no antenna net. The worst slack at the slow corner at global route was
-0.463 ns (clk_main, a lane's multiplier) and -0.179 ns (clk_half); both
came back once the layout was extracted:

=========  =====  ===============  ========  ========  =========
Corner     Check  Before repair    Round 1   Round 2   Sign-off
=========  =====  ===============  ========  ========  =========
slow       setup  -0.135            -0.066    +0.051    -0.003
slow       hold   -0.146            +0.040    +0.042    met
fast       setup  +2.997            +3.025    +3.069    met
fast       hold   -0.089            +0.010    +0.026    met
=========  =====  ===============  ========  ========  =========

Each round repairs setup by sizing and hold by buffers, and reroutes only
the nets that changed (830 cells in round 1, 93 in round 2), with no router
or antenna faults left. The sign-off column is the ``slack`` check of the
full run, in functional mode, whose extraction takes the capacitance times
1.12 at the slow corner, so one clk_half path of the covariance unit misses
by 3 ps there.

The worst setup path is ``rst_half_n`` into the correction unit's entry
counter: the port, three fanout buffers, two strip buffers and about ten
gates of the counter's clear logic. With 4.0 ns of the main period outside
the partition it missed by more, so the reset budget at the partition pins
is now 3.0 ns (``doc/plan.rst``, partition port budgets).

The first extraction of this run dropped the parasitics of every net that
shared its name with its driving buffer (the SPEF reader takes ``name:1``
for a pin of that instance). Those nets now carry a ``_net`` suffix, and
the repair stage stops when the reader reports such a node.

Sign-off run
------------

The full ``signoff run`` of the partition passed every check but two:

* ``slack``: the 3 ps setup miss above, and hold in shift mode, where the
  flow never repairs (-0.215 ns slow, -0.128 ns typical, -0.112 ns fast, 28
  to 51 endpoints from ``rst_main_n``, ``bcast_first`` and others into
  ``u_control``). In shift mode both clock pins carry the scan clock, so
  paths between the clk_main and clk_half registers become same-edge paths.
* ``electrical``: accumulator B's ``A_DIN`` inputs reach 0.704 ns of slew
  (limit 0.595), ``rec_valid`` drives 339 fF (limit 300), the correction
  macro's ``A_DOUT[3]`` sees 80 fF (limit 64) and one repair buffer drives
  13 loads (limit 8).

Both are for the next repair round: hold repair with the shift constraints
loaded beside the functional ones, and ``repair_design`` on the routed
database with the sign-off limits.

Own checks on the final partition (``make`` targets in ``mk/signoff.mk``,
with the flow's single extraction standing in for both corners):

========================  ===========================  ==========
Check                     Measured                     Limit
========================  ===========================  ==========
Utilization               56.63%                       54 to 58%
Hold buffers              1.59% of cell area           under 10%
Insertion (clk_main)      2.894 ns slow                5.1 ns
Skew clk_half             0.666 ns slow, 0.244 fast    0.8 ns
Skew clk_main             0.162 ns slow, 0.087 fast    0.8 ns
clk_main to clk_half      0.376 ns slow                0.8 ns
Scan shift                both chains (411, 2,413)     pass
========================  ===========================  ==========

The clk_half skew is within the block's 0.8 ns but above the 0.65 ns that
the plan gives the partition, because the taps' trees end unevenly.
