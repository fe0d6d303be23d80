05: top level around the routed partition
=========================================

.. image:: img/lambro_dbf_final.png
   :width: 500

The top was built with the flow of commit ``2102722`` (8 threads) around the
views that ``flow/views.tcl`` wrote from the partition of run 04, one corner
a session. Its placement was made against the slow view of the partition's
first repair round, one round before the final one; the floorplan and the
clock tree onward used the final views. The figures come from
``build/lambro_dbf/reports/``.

Floorplan and placement
-----------------------

The four partitions stand in a row on the north edge, 25 um apart, over a
200.34 um strip of rows for our own logic. The die is 3,948.96 x 2,131.92 um
(8,418,867 um2, 1.85:1). Placement put 12,049 cells in the strip, 25.8% of
its free area, and every partition output got a ``sg13g2_buf_8`` beside its
pin before ``repair_design``, because the records run up to 1.5 mm to the
merge.

Clock tree
----------

The tree at each clock's root holds only our registers. The partitions'
clock pins get a trunk of their own along the strip's top rows, and the
clock gates a short branch from the root, and then every group is delayed
to one mean arrival at the slow corner, the partitions counting the latency
that their views give (``5_1_cts.log``)::

    clk_main_gated: 15 sinks at 1.383 ns, now 4.832 ns against 4.780 ns with 11 cells
    clk_half: 538 sinks at 2.885 ns, now 4.810 ns against 4.780 ns with 5 cells
    clk_half_gates: 768 sinks at 2.067 ns, now 4.738 ns against 4.780 ns with 7 cells
    clk_half_partitions: 4 sinks at 4.506 ns, now 4.816 ns against 4.780 ns with 3 cells
    clk_qtr: 225 sinks at 2.380 ns, now 4.747 ns against 4.780 ns with 4 cells
    u_beam0: clk_main and clk_half 0.024 ns apart, 5 delay cells

The common arrival of 4.78 ns at the slow corner is set by the partitions,
whose own trees take 2.4 to 2.7 ns. It leaves about 0.3 ns of the 5.1 ns
insertion budget. Hold repair added 680 buffers (4.6% of the top's cell
area).

Routing
-------

Global routing had no overflow; detailed routing ended clean after 13
minutes, and two antenna rounds left no antenna net, with 716 diodes beside
the partitions' pins and the gates that they drive.

Repair and final database
-------------------------

The extracted top missed setup by 0.48 ns and hold by up to 0.27 ns in the
flow's own two-corner view, which puts divided clocks about 0.2 ns off. The
first repair round met those figures, but the antenna reroute after it
stalled at 37 router markers (twice, once for over 25 minutes), so the top
is left as routed (``ECO_ROUNDS = 0`` in ``flow/lambro_dbf.mk``) and its
slack is judged by sign-off. The repair and final stages were then run
with the flow's own scripts and settings outside make, because the added
view inputs of the placement stage would have made make place the top
again. The final database has 14,108 cells and
245,864 um2 of cells (30.8% of the strip's free area). Hold buffers are
680 cells, 11,104 um2 or 4.5% of the cell area.

Sign-off
--------

Two partial ``signoff run``s covered every check but ``drc``, ``lvs``,
``mutants``, ``lock`` and ``record`` (the last three run in CI, or need a
full run). The top's drc, with four partitions inside, would take several
hours at the partition's 49 minutes, and did not fit in this run.
Everything judged passes except:

=================  ==================================================================
Check              Miss
=================  ==================================================================
slack, func        setup -0.311 ns slow, 3 endpoints (rst_half_n register to
                   ser_coef_write); hold -0.089 ns at scan_in[0] into
                   u_clocks/rst_sample, every corner
slack, shift       hold -0.231 ns slow, -0.157 ns fast, 52 endpoints from in_data
electrical         4 pins over the 2.507 ns slew limit (3.086 ns), 10 over 300 fF
                   (481 fF), long strip nets
levels             the partition's run is not a pass
=================  ==================================================================

The top is timed by the partition's views here. Flat timing across the
hierarchy (``make flat-timing``, own check) reads both levels' sign-off
netlists and parasitics:

=======  ======  ==========================  ===============================
Mode     Corner  Setup                       Hold
=======  ======  ==========================  ===============================
func     slow    -0.953 ns, 96 endpoints     +0.048 ns
func     fast    +3.408 ns                   -0.010 ns, 29 endpoints
shift    slow    +21.392 ns                  -0.204 ns, 52 endpoints
shift    fast    +29.611 ns                  -0.171 ns, 82 endpoints
=======  ======  ==========================  ===============================

Flat clock figures at the slow corner (``make clock-skew-flat``, own
check, ``build/checks/flat/lambro_dbf/func.slow/clocks.txt``)::

    clock     region     registers   min_ns   max_ns  skew_ns
    clk_half  all            10958    4.817    5.459    0.642
    clk_main  all            12998    4.817    5.730    0.913
    clk_qtr   all              381    4.905    5.095    0.189
    clk_half>clk_main   u_beam2         95       94    0.741
    partition   clk_main_ns  clk_half_ns  diff_ns
    u_beam0           2.943        2.835    0.107

The insertion delay misses the 5.1 ns budget by up to 0.63 ns and clk_main
skew inside the partitions reaches 0.91 ns against 0.8. The sign-off
extraction takes the capacitance times 1.12 at this corner, which the
flow's figures (4.78 ns) leave out, and the partition's trunk and taps cost
about 0.7 ns of it. The fast-corner clock run did not finish in this run.

A shift through all 11 chains of the final netlists (the top's three and
two in each partition, ``make scan-shift``) passes.

The flat setup miss is ``rst_half_n`` from the top's synchronizer into each
partition's correction counter: the top uses more than its 3.0 ns share of
the path, which the views do not show because the partition's arc is timed
against its own pin. The next round moves that reset's last stage into the
partition or pipelines it in the strip, repairs the top on extracted
parasitics once the antenna reroute is fixed, and repairs hold in shift
mode at both levels.
