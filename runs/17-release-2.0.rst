17: release 2.0
===============

.. image:: img/lambro_dbf_17_spares.png
   :width: 600

Run 17's top, with its 16 spare-cell groups (red) and their 225 um reach
(blue) drawn on the final GDS by ``scripts/spare_map.py``; the
partitions' groups are in ``img/beam_part_17_spares.png``.

Second clock attempt
--------------------

Run 16 missed the 3.8 ns flat insertion goal by up to 0.167 ns, and its
top reached the partitions' pins 1.90 to 1.98 ns after the block's clock
pin. Read stage by stage on run 16's extracted top (plan, Clock budgets),
that path is nearly all buffer delay, and the trunks already ran about
half on Metal5, so a move to the upper metals would have gained little. On
the placement estimate of run 16's tree, with Metal3's wire values (which
matched extraction within 0.04 ns), taking out the last trunk buffer
before each pin gave 0.15 ns, taking out the builder's second buffer level
above the three root gates 0.10 ns, and a longer trunk step (one buffer
per 1,000 um) 0.01 ns, so only the first two went in (``d50b6de``).

A trial top was built with them on run 16's partition, at six threads in a
copy of run 16's build folder, and timed flat with run 16's signed-off
partition: 3.744, 3.757 and 3.602 ns (clk_main, clk_half, clk_qtr, slow).
A review of the change by a reviewer with no part in it added rows R2-10
to R2-15 to the design review. The main ones are the slower edge at the
partition pins (117 to 130 ps at the slow corner), which the views don't
see, and the 0.100 ns between the clk_main and clk_half pins of u_beam0
and u_beam1.

A ``make signoff`` of a clean clone at ``9508b6d`` had been started at
06:57 and was stopped in the partition's route stage once the change was
committed. Nothing of it is used here.

Build
-----

``make signoff`` from an empty build folder of a clean clone of main at
``f7c7063``, at the Makefile's eight threads, started at 07:15:23 UTC and
ended at 09:01:19 with status 0 (1 h 46 min). Every step passed
(``build/checks/timeline.txt``): four-state, input latency, each reset
alone, partition utilization, both sign-off runs with ``--record``, the
partition's flat clocks, hold-buffer area, scan shift through all 11
chains, the hold-buffer report, the strict antenna deck on the top's GDS
(0 markers, 735 s), clock cells at both levels, flat timing in both modes
at both corners, flat clocks and the crossing report.

::

    SIGNOFF PASS beam_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lambro_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's final summary and its three timing views are identical to
run 16's, since nothing the partition reads changed. The top's tree stage
gave the trial's summary exactly, and its flat clock figures equal the
trial's. The top's second repair round again repaired its limits on the
placement estimate after RSZ-0074 (``reports/17/lambro_dbf_5_3_eco.json.txt``).

=================================  ==================  ==================
Figure                             Release 1.2 (r14)   Release 2.0 (r17)
=================================  ==================  ==================
Partition setup, func, slow        +0.176 ns           +0.159 ns
Partition hold, fast               +0.054 ns           +0.068 ns
Top setup, func, slow              +0.690 ns           +0.868 ns
Top hold, fast                     +0.084 ns           +0.081 ns
Flat setup, func, slow             +0.256 ns           +0.159 ns
Flat hold, fast (func / shift)     +0.080 / +0.080 ns  +0.068 / +0.068 ns
Insertion, flat, slow              4.694 / 4.504 /     3.744 / 3.757 /
(clk_main / clk_half / clk_qtr)    4.507 ns            3.602 ns
Skew, flat, slow                   0.401 / 0.496 /     0.288 / 0.327 /
                                   0.422 ns            0.201 ns
Crossing registers, slow / fast    0.389 / 0.227 ns    0.313 / 0.149 ns
Partition clock pins apart         0.050 ns            0.100 ns
Partition utilization, final       57.42%              57.38%
Hold buffers, partition / top      2.28% / 3.66%       1.52% / 2.77%
Static IR drop, partition / top    0.074% / 0.107%     0.066% / 0.107%
Power, workload, typical           90.54 mW            90.22 mW
Clock network, partition / top     4.90 / 3.43 mW      4.86 / 3.44 mW
Strict antenna deck, top           no net over 200     0 markers
=================================  ==================  ==================

Release 1.2's rows are run 14's ECO'd top and its flat checks. The top's
setup worst is still ``rst_half_n`` into ``u_beam0``
(``reports/17/lambro_dbf_setup_slow_worst.txt``), and the flat worst is
the partition's ``u_covariance/lag_re[26]``.

Clock balance
-------------

Balance is now buffers only, at both levels. The delay of each balance
chain at the slow corner on the flow's final extraction
(``tests/clocks/balance_delay.tcl``, ``reports/17/balance_delay_*.txt``):

==========================================  ===================  ===================
Chain                                       Release 1.2 (r14)    Release 2.0 (r17)
==========================================  ===================  ===================
Partition, clk_main pin                     17 buf_2, 1.810 ns   10 buf_2, 1.075 ns
Partition, clk_half band taps               5 buf_2, 0.44 ns     2 buf_2, 0.25 ns
                                            at most              at most
Partition, tree builder's delay buffers     32 cells             27 cells
Top, clk_main registers                     9 cells, 2.967 ns    19 buf_2, 2.146 ns
Top, clk_half registers / gates             1.580 / 2.277 ns     0.727 / 1.757 ns
Top, clk_qtr registers / gates              1.961 / 1.890 ns     1.243 / 1.488 ns
Top, partitions' clk_main pins              none                 1 buf_2, 0.169 ns
Delay cells on clock paths                  13 at the top        none
Balance cell area, partition / top          1,651 / 412 um2      1,334 / 581 um2
==========================================  ===================  ===================

Release 1.2's top chains mixed ``dlygate4sd3_1`` and buffers, which is
why they took fewer cells for more delay. The top's own registers wait
longer than the partitions' in both releases, and most of its balance
delay sits on them.

Hold and the pins
-----------------

Flat hold is +0.068 ns in both modes at the fast corner, at
``u_beam0/u_correct/u_store/u_macro/A_DIN[35]`` (func) and ``out_data[28]``
(shift). The pins of u_beam0 and u_beam1 see clk_main 0.100 ns after
clk_half, within the 0.15 ns window (R2-11), and the crossing registers
of those two partitions carry the worst crossing skew, 0.313 ns.

Release and hand-off
--------------------

The record runs' figures were committed in ``3d330d1``, the clone was
brought to that commit (nothing that a stage or step reads had changed,
so no stage reran), and ``make release`` and ``make handoff`` ran on the
same build folder.

::

    SIGNOFF PASS beam_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lambro_dbf: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs passed ``record`` (15 of 15 figures within 2% of
``runs/signoff.csv``; ``reports/17/*_release.txt``). ``make handoff``
wrote 31 files whose manifest names release 2.0 at ``3d330d1`` with no
local change, read every one back, timed the written constraints against
the project's (within 1 ps on the same endpoints at every level, mode and
corner), and found the top's 148 LEF pins equal to release 1.2's. The
mean clock arrivals for the integration notes come from ``make
clock-means`` on the same build (``reports/17/clock_means.txt``).

.. image:: img/lambro_dbf_17.png
   :width: 600

Release 2.0's merged top GDS from ``make handoff``, drawn by
``scripts/top_picture.py``.

Not part of ``make signoff``: ``make spare-hookup`` fails on this pair as
on run 16, for 7 of the partition's 24 spare flops and 9 of the top's 16
(``reports/17/spare_hookup_*.txt``, design review R2-6).
