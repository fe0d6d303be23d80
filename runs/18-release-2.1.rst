18: release 2.1
===============

.. image:: img/lambro_dbf_18_spares.png
   :width: 600

Run 18's top, with its 16 spare-cell groups (red) and their 225 um reach
(blue) drawn on the final GDS by ``scripts/spare_map.py``; the
partitions' groups are in ``img/beam_part_18_spares.png``.

Release 2.1 is release 2.0 with two faults of its base fixed at their
cause: spare flops that a metal-only change could not clock (design
review R2-6), and partition views that assumed an ideal clock edge at the
pins (R2-10). The RTL, outline, pins, constraints and budgets are release
2.0's.

Spare clock points
------------------

On run 17 ``make spare-hookup`` found no ungated clock leaf with a free
slot within the 225 um reach for 7 of the partition's 24 spare flops and
9 of the top's 16. The builder fills its leaves to the fanout limit of 8,
the top's few ungated leaves lie far apart, some partition regions have
only gated clk_half registers, and three groups had no register within
reach at all (the partition's g23 in the side strip beside the top
macros, 311 um away, and the top's g14 and g15 at the east end of its
strip, 247 and 493 um away).

A group with no register within reach now gets no flop, and the tree
stage puts a stand-in sink at each remaining spare flop for each domain
that it serves (plan, section Clock points). A trial on a copy of run
17's build folder, rebuilt from placement at seven threads, showed three
things that went into the change before the release build:

- Deleting the stand-ins inside the tree stage, after the balance passes,
  stopped the stage's ``repair_design`` on signal 11, and deleting them in
  the route stage after the constraints stopped its timer the same way:
  the port budgets' mean arrival takes a register's clock pin as its
  reference. The route stage now deletes them right after loading.
- The builder put some stand-ins in leaves whose buffers stood up to
  262 um away (the top's sparse clusters) or on nets above the leaves
  (the partition's gated clk_half regions). Those now get a ``buf_4`` of
  their own beside them.
- With both, ``make spare-hookup`` passed on the trial's routed top (14 of
  14) and on the partition's tree-stage database with the stand-ins
  removed (23 of 23).

The trial's partition route stage also ended with one net over the
antenna rule, which was not read until the release build stopped on it.

Build
-----

``make signoff`` of a clean clone of main at ``9b029a1`` from an empty
build folder stopped in the partition's route stage:

::

    RuntimeError: routing leaves 0 router markers and 1 antenna nets

``result_v[40]`` ends in a 250 um Metal2 run at ``u_correct/_18640_/A2``
(an ``a21oi_1``), with a cumulative ratio of 205.42 against 200 after both
diode rounds. A diode placed beside the gate on that database left the
ratio unchanged, since the router joined it above Metal2. The route stage
now gives a gate whose pin still breaks the rule its next drive strength,
twice the gate area (``27176c9``), which on that database left no antenna
net and no router marker. A second ``make signoff`` of a clean clone at
``27176c9``, from an empty build folder, stopped in the router after the
resize:

::

    [ERROR DRT-0206] checkConnectivity error.
    Error: u_correct/_10309_ 1 pin not visited #guides = 4

The resized gate had moved without new guides for its neighbours' nets,
so the resize now runs inside an incremental global route (``6b836b3``),
which on the first build's database again left no antenna net and no
marker. The same clone was brought to ``6b836b3`` and ``make signoff`` ran
again on its build folder, so that stages before the partition's route
stage, whose inputs had not changed, were kept (synthesis to tree stage of
the partition, built from the empty folder at ``27176c9``), and everything
from the partition's route stage on was built at ``6b836b3``.

Result
------

The build ran to the end (``reports/18/timeline.txt``) with one step
failed: the top's sign-off run.

::

    SIGNOFF PASS beam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  electrical   13 of 19 items passed, 146 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_4_12_0_clk_half/X 10 (at most 8)
    SIGNOFF FAIL lambro_dbf (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The tree stage fed the clock points of g8, g9, g12 and g13 from the net
above their far leaf, and that net's buffer then drove ten loads against
Liberty's eight. Each clock point's buffer now takes its stand-in's place
on the stand-in's own net, so no net gains a load. Rerun on run 18's top
placement in a copy of the build folder, at six threads and with release
2.0's partition views, the changed tree stage left no net over eight loads
(run 18's tree stage had ``clknet_4_12_0_clk_half`` at ten). That change is
on main and has not been built through sign-off; release 2.1 is therefore not
released, and release 2.0 stays the signed-off release. The flat checks
(``flat-timing``, ``clock-skew-flat``, ``crossing-skew``) depend on the
top's sign-off run and did not run, and neither did ``make release`` or
``make handoff``.

Every other step passed: four-state, input latency, each reset alone,
partition utilization (57.43%), the partition's sign-off and its flat
clocks, hold-buffer area, scan shift through all 11 chains, the
hold-buffer report, the strict antenna deck on the top's GDS, clock cells
at both levels (no delay cell), and the two new steps:

- ``make spare-hookup``: 23 of 23 spare flops in the partition and 14 of
  14 at the top have a clock leaf or clock point with a free slot, a
  reset, a chain neighbour and a scan enable within 225 um
  (``reports/18/spare_hookup_*.txt``). Run 17 had 17 of 24 and 7 of 16.
- ``make pin-edge``: the top's partition pins see at most 0.1281, 0.0876
  and 0.0644 ns at the slow, typical and fast corners, against the views'
  0.130, 0.089 and 0.066 ns (``reports/18/pin_edge.txt``).

``make spare-hookup-bad`` and ``make pin-edge-bad`` failed on this build
as they must: filling 54 clock leaves and clock points near the
partition's g14 to 8 loads took its hookup away, and an ``sg13g2_buf_1``
driving u_beam0's clk_half pin broke the views' edge.

=================================  ==================  ==================
Figure (sign-off)                  Release 2.0 (r17)   Run 18
=================================  ==================  ==================
Partition setup, func, slow        +0.159 ns           +0.212 ns
Partition hold, fast               +0.068 ns           +0.080 ns
Partition clock network power      4.86 mW             5.05 mW
Partition static IR drop           0.066%              0.094%
Top setup, func, slow              +0.868 ns           +1.108 ns (failed run)
Top hold, fast                     +0.081 ns           +0.084 ns (failed run)
Top clock network power            3.44 mW             3.64 mW (failed run)
Power, workload, typical           90.22 mW            91.20 mW (failed run)
Partition utilization, final       57.38%              57.43%
=================================  ==================  ==================

The clock points cost 0.19 mW of clock power in each partition and
0.20 mW at the top: buffers that toggle with no load, and the partition's
new band tap with its ten balance buffers for g20 and g21 (design review
R2-17). At the tree stage the clock points arrive within 0.025 ns before
and 0.097 ns after their domain's mean in the partition and at most
0.251 ns after it at the top (``reports/18/clock_points_*.txt``). The
partition's slow view latencies rose by 0.07 ns with the pin edge
(clk_main 1.788 to 1.858 ns, clk_half 1.743 to 1.815 ns), and the top's
alignment followed them.

``runs/signoff.csv`` keeps release 2.0's figures: the partition's record
run of this build wrote its own, which were not committed, since the top's
record run failed.

.. image:: img/beam_part_18_spares.png
   :width: 300
