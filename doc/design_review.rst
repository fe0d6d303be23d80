Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each fault found is listed with its
failing case, its severity, the change made and the test or run that covers
it. Bench runs are named as in ``designs/lambro_dbf.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 29 29

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Neighbors cannot find the clk_qtr phase, so a bus one main cycle early is sampled inside its changing window
     - high
     - phase outputs ``in_phase`` and ``out_phase``, clk_main registers high in the cycle before each clk_qtr edge; release edge stated
     - bench run ``phase_align`` (bus aligned to ``in_phase`` only); port budgets of both phase outputs in the top's timing check
   * - R2
     - Pulse controls change under the last gate of a pulse; a correction write after an end beat lands before the last beams read their rows
     - high
     - gate tag {set, gate, first, last, last gate}; correction writes queued until the pulse has drained
     - bench runs ``dwell_boundary`` and ``config_after_end``
   * - R3
     - Even beam's weight arrives one main cycle late
     - medium
     - weight address one main cycle ahead, from a stream counter started by the header
     - bench run ``workload`` (weights differ per beam and stream)
   * - R4
     - Entering reset clocks divided domains at the main rate before their resets arrive
     - high
     - clk_main reset sequencer, at least 8 cycles, dividers keep dividing 4 cycles, release in order main, half, qtr
     - bench runs ``reset_short`` and ``reset_traffic``, each with a beat accepted at the first clk_qtr edge out of reset
   * - R5
     - Phase counter unknown after power-up
     - high
     - counter held at 3 during reset, enables forced on
     - four-state Icarus run (``make fourstate``); bench run ``phase_align`` with resets of 8 to 11 cycles
   * - R6
     - LANES = 3 closed by the record timing
     - medium
     - one-gate record buffer per partition, merge at the bus rate
     - bench run ``gates_128`` with every partition's records checked in order; synthesis of LANES = 3 not run (needs other macros)
   * - R7
     - Gate count or set change inside a dwell corrupts its sums
     - medium
     - both copied at the dwell's first pulse
     - bench run ``change_in_dwell``
   * - R8
     - Dwell state lost by a reset or an over-long dwell
     - medium
     - dwell-open bit, pulses outside a dwell dropped and counted, dwell closed at 16 pulses
     - bench runs ``reset_traffic`` and ``dwell_limits``
   * - R9
     - Top strip's cells have no supply path
     - high
     - vertical stripes over the strip join its rails to the TopMetal2 straps
     - CI placement run's supply check; top ``grid`` and ``ir`` checks
   * - R10
     - Upper macros' outputs overload ``A_DOUT``
     - medium
     - standard-cell rows in every channel between macros
     - partition ``electrical`` check; ``scripts/check_floorplan.py`` channel rows
   * - R11
     - Outline rule used an area that does not exist at freeze
     - low
     - partition sized from the synthesized area with scan times a recorded allowance
     - partition utilization check on the routed partition (54 to 58%)
   * - S1
     - Configuration writes held until a pulse drains miss the next pulse, or are lost
     - high
     - weights written on arrival (the old pulse's reads are over); correction writes in a 16-entry queue, drained before the next pulse's first correction
     - bench run ``config_after_end`` (16-entry correction packet right after an end beat, followed at once by the next pulse)
   * - S2
     - A new gate count overwrites the old one before the old dwell's last gate is sent
     - high
     - last-gate bit in the tag, from the gate's own dwell; the record carries it to the merge
     - bench run ``dwell_boundary`` (dwell of one gate count followed at once by one of another)
   * - S3
     - Partition crossings closed without the clock difference that the top adds
     - high
     - source latency of 0 to 0.15 ns on both partition clock pins; top budget of 0.15 ns between them
     - partition timing in both modes (sign-off, run 06); flat timing across both levels met in both modes at both corners, and flat clock check with the partitions' clock pins reached at most 0.072 ns apart and crossings at most 0.798 ns of skew (run 06)
   * - S4
     - Phase outputs pulse at 115 MHz while the block is in reset
     - medium
     - ``in_phase`` and ``out_phase`` held low while the gates are forced on
     - bench run ``phase_align``
   * - S5
     - A hardened partition takes each reset at its own pins. With ``rst_half_n`` released on a middle edge, as the top does at S+10, a pulse start or weight write taken at the first clk_half edge out of reset is half taken. The clk_half sequencer starts the pulse and the correction queue takes its writes there, but the clk_main sequencer and the weight port sampled the reset low one main edge earlier and drop theirs. ``rst_main_n`` released on a middle edge does the same. The top never sends a transfer that early, so its bench cannot see this.
     - medium
     - both resets are judged at the clk_half edge that ends a transfer's half cycle. ``start_main`` is no longer reset or gated, the read counter starts on ``start_main && rst_half_n``, and the weight port takes its write on the clk_half edge and writes it at the next main edge
     - ``make reset-alone`` (each reset alone in mid-traffic, a pulse start, weight write or correction write in the first cycle after it, the last low sample on a clk_half edge and on a middle edge). Four of its ten runs fail without the fix

ECO 1 review
------------

The changed interface specification for ECO 1 (status bits 23:20) was
reviewed against the requirements and the plan alone, by working beat
sequences through it. G = 1 in every case, so a pulse is a header, 64
samples and an end beat. The bench run ``abandoned_dwells`` is a run of the
bench at both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 29 29

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A first-pulse header inside a pulse (a scan restart at sample 11 of a middle pulse) either abandons the open dwell, as Dwells read, or stands as a zero sample pair, as Errors read; the two give different status words
     - high
     - specification: only a header taken between pulses abandons a dwell; inside any pulse, a dropped one included, a header is a zero sample pair and one protocol error. The RTL and model already behave so
     - bench run ``abandoned_dwells`` (a first-pulse header at sample 9 of a pulse, no abandon counted)
   * - E2
     - A first-pulse header in place of the end beat of a dwell's last pulse: if the dwell were still open until its end beat, the header would abandon a dwell whose records have been sent
     - medium
     - specification: a dwell closes with the last sample of its last pulse; the header counts one protocol error in the closing dwell's word and opens a new dwell
     - bench run ``abandoned_dwells`` (headers straight after a dwell's last sample, no end beats)
   * - E3
     - Two readings of bits 7:0 after an abandon (1 or 2 dwells closed)
     - medium
     - specification: an abandoned dwell is not closed, so bits 7:0 do not count it
     - bench run ``abandoned_dwells`` (every status word compared in full)
   * - E4
     - The case of an abandon while the previous status word waits cannot arise: the word leaves 38 clk_qtr cycles after the beat that takes its counts, and the earliest abandon comes 65 beats after that beat
     - low
     - specification states the timing and the outcome; the counting window closes at that beat in any case
     - bench run ``abandoned_dwells`` (the earliest abandon after a status word is taken, which lands in the next word)
   * - E5
     - 17 abandons then a closing pulse read 15 abandoned and 17 protocol errors, so errors minus abandons reports two errors that did not happen
     - low
     - specification: the difference is exact only while bits 23:20 are under 15 and bits 55:48 under 255
     - bench run ``abandoned_dwells`` (15 and 17 abandons before one status word)
   * - E6
     - The plan did not record the change
     - low
     - row in the plan's table of changes after the freeze
     - this document and the plan
   * - E7
     - A face still on release 1.1 that abandons a dwell reads the same as a face with ECO 1 that saw one stray end beat
     - low
     - integration notes: bits 23:20 count from ECO 1 on, so the release of every face must be known to the moment processor
     - none in the block (a chip integration item)

Release 2.0 review
------------------

The rewritten clock budgets and the new spare cells were reviewed against
the requirements and the plan by a reviewer who had no part in them,
working cases through both corners, both modes, scan shift through every
chain and the crossing registers at each partition, on the trial builds of
run 15 and on release 1.2 (run 14). Chain membership and order, shift
through the moved gates' test enables, the partition's crossings inside
its 0 to 0.15 ns source latency window, the tie cells' fanout and the
spares' dont_touch through every repair step were worked through without a
finding.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 29 29

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The flat clock and crossing checks (``scripts/flat_timing.tcl``, ``scripts/crossing_skew.tcl``) counted the spare flops, whose clock pins are tied, as flops without a clock and failed (17 per partition)
     - high
     - both scripts leave out a ``spare_`` flop whose clock pin a tie cell drives, and report their count; any other flop without a clock still misses
     - ``make clock-skew-flat`` and ``make crossing-skew`` in ``make signoff`` (run 16)
   * - R2-2
     - The plan gave the moved gates' enables half a clk_half period of slack. The worst are ``rst_half_n`` into the 16 ``u_correct`` entry gates, clk_main to clk_half paths with one main period less 3.0 ns: 0.015 ns at the tree stage of run 15's trial
     - medium
     - plan corrected (Clock budgets); the enables are left to the ECO stage's repair, which gave 0.50 ns in the trial
     - sign-off's ``slack`` check (clock gating items) at both levels
   * - R2-3
     - Half-gap batches of alignment buffers still overshoot when the first buffer measures a small step: the top's clk_qtr gates came 0.36 ns past their target in the trial
     - medium
     - the step is measured on the second buffer of a chain (``flow/cts.py``)
     - ``make clock-skew-flat`` (insertion and skew per clock, run 16); the 3.8 ns aim is read from its report
   * - R2-4
     - Without head buffers, a group's first alignment buffer lightens the root, so groups aligned before it arrive up to 0.17 ns earlier than aligned
     - medium
     - a second alignment pass tops up every group (``flow/cts.py``)
     - ``make clock-skew-flat`` and ``make crossing-skew`` (run 16)
   * - R2-5
     - The spares' reach of 270 um came from an Elmore model without the register's setup time; timed in OpenSTA the o21ai case loses 1.02 ns at 272 um against the 0.87 ns budget
     - medium
     - reach 225 um at both levels, so more groups with fewer cells each (plan, Spare cells)
     - ``make spare-reach`` (in ``make ci``) rebuilds the plan's reach table from the slow Liberty and times the o21ai case in OpenSTA (234 um); it fails when a row is more than 5 um off or the reach lies past the timed one, and ``make spare-reach-bad`` shows both failures
   * - R2-6
     - The top's spares hold exactly ECO 1's 12 flops, and a spare flop must also be hung on a clock leaf, given a reset and stitched into a chain, which the plan does not describe
     - low
     - fixed on main. ``scripts/spare_hookup.py`` finds, for each spare flop, an ungated clock leaf with a free fanout slot in each nearby domain, a reset net, a chain neighbour and a scan enable net within 225 um. On runs 16 and 17 it failed for 7 of the partition's 24 spare flops and 9 of the top's 16, and a trial with clusters of 7 sinks still left 5 and 7. A group with no register within reach now gets no flop (the partition's g23, the top's g14 and g15), and the tree stage puts a stand-in sink at each spare flop for each domain it serves, which the route stage deletes (plan, section Clock points). Run 18 finds a hookup for all 23 of the partition's spare flops and all 14 of the top's, against ECO 1's 12, but its top failed sign-off on a clock point's fanout (R2-25), so the fix is not yet in a signed-off release
     - ``make spare-hookup`` (a step of ``make signoff``); ``make spare-hookup-bad`` fails on a partition whose clock leaves and clock points near one spare flop were filled to 8 loads
   * - R2-7
     - The clock and spare changes had not been built together, and no flat check had seen the new trees across both levels
     - low
     - one ``make signoff`` from a clean checkout builds both (run 16)
     - run 16's sign-off and own checks
   * - R2-8
     - The partition's own skew limit of 0.65 ns is checked nowhere; both flat scripts apply 0.8 ns
     - low
     - both flat scripts hold each domain inside a partition to 0.65 ns; the partition linked alone (``make clock-skew-flat-beam_part``, now a step of ``make signoff``) holds its crossings to 0.65 ns too, while its crossings in the top's flat run keep 0.8 ns, since they include the 0.15 ns between its pins
     - ``make clock-skew-flat``, ``make clock-skew-flat-beam_part`` and ``make crossing-skew`` in ``make signoff``; ``make clock-skew-flat-partition-bad`` fails on 2.2 pF added to one clk_main leaf of run 16's partition (skew 0.697 ns, inside 0.8 and over 0.65)
   * - R2-9
     - The Metal4 clock wire values are set only in the tree stage and the estimated views; the route stage's reports time clocks with the platform's values
     - low
     - open; no repair in the route stage works on clock nets
     - not covered

Second clock attempt
--------------------

The second attempt at the 3.8 ns insertion goal (plan, Clock budgets)
takes the tree builder's second buffer level above the top's three root
gates out and lets the buffer at the middle of each pair of partition pins
drive both pins. It was reviewed in the same way, by a reviewer with no
part in it, on a trial top built with it on run 16's partition. Timed flat
at the trial's route stage, insertion fell from 3.905, 3.961 and 3.811 ns
to 3.748, 3.755 and 3.594 ns (clk_main, clk_half, clk_qtr, slow). Scan
shift through the same mux and tree, the gates' clock edge (43 ps at the
slow corner, extracted), the crossings inside the partitions and the new
0.65 ns limits were worked through without a finding beyond the rows
below.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 29 29

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-10
     - One buf_16 now drives two 494 um runs to the partition pins, so the pins see a 117 to 130 ps edge at the slow corner and 78 to 88 ps at typical, against 31 to 36 ps before. The partition was hardened with a buf_8 on these ports and its views give a scalar clock latency, so neither its sign-off nor the top's alignment sees the slower edge, which adds 0.05 ns (slow) and 0.02 ns (fast) inside each partition. Sign-off's 150 ps clock slew check counts register pins only, not the partitions' clock pins
     - medium
     - the partition's views take the top's worst pin edge at each corner (``CLOCK_PIN_EDGE``: 0.130, 0.089 and 0.066 ns at slow, typical and fast, from run 17's extracted top), so their arcs and mean latencies include it; the slow view's means moved by +0.07 ns. Sign-off's constraint rules want a driving cell on every port, so the partition's own constraints and sign-off keep the ``buf_8``, and about 0.05 ns inside the partition is still seen there only by flat timing
     - ``make pin-edge`` (a step of ``make signoff``) fails on a built top whose partition pins see a slower edge than the views, and ``make pin-edge-bad`` on a top whose u_beam0 clk_half driver was made a ``buf_1``; flat timing sees each pin's real edge
   * - R2-11
     - The partition pins of u_beam0 and u_beam1 now see clk_main 0.106 ns after clk_half (slow), against the 0.15 ns window, while the pins were balanced to 0.003 ns on the placement estimate. The extracted ``clk_main_gated_trunk_0_1`` drives 0.156 pF against 0.100 pF on its twin ``trunk_1_1``, an asymmetry of routing
     - medium
     - open; the pins are balanced on the placement estimate only
     - ``make clock-skew-flat`` (partition pin table, limit 0.15 ns)
   * - R2-12
     - With a pin count that is not a power of two, or pins 572 to 580 um from their middle, PIN_REACH gives pins of one root, or a partition's two pins, different buffer counts, since the reach is tested per branch and at each root's own trunk height. The four partitions 494 um from their middle are not affected
     - low
     - the tree stage now stops when any two partition pins, of one root or of two, are reached through different numbers of trunk buffers (``flow/cts.py``, after release 2.0); the reach itself is still decided per branch
     - the tree stage; rerun on run 17's placement it gave run 17's tree exactly at both levels
   * - R2-13
     - ``trim_root_gates`` re-reads each gate's net, so a tree of three or more levels would lose every level down to the gates, delay cells included, and removing a net that carries a port deletes the port. Nothing fails if the two expected buffers are not found
     - low
     - the buffers to remove are now collected before any is removed, so one level goes; only ``sg13g2_buf_`` cells go, and a net that carries a port is left alone (``flow/cts.py``, after release 2.0). Nothing fails if no buffer is found
     - ``root_buffers_removed`` in the stage summary; rerun on run 17's placement it removed the same two buffers
   * - R2-14
     - ``make clock-skew-flat-partition-bad`` shows the 0.65 ns domain limit with the partition linked alone, but not the partition's 0.65 ns crossing limit, the ``u_beamN`` rule in the top's flat run or the new limit in ``scripts/crossing_skew.tcl``
     - low
     - ``make clock-skew-flat-top-partition-bad`` links the damaged partition into the top's flat run and into the crossing report, and both miss at 0.65 ns in ``u_beam0`` (run 16's pair); ``make clock-skew-flat-partition-bad`` also puts 1.6 pF on the leaf of the lane registers that launch the partition's worst crossing, which then misses at 0.686 ns with the domain at 0.543 ns (run 17)
     - the two bad twins
   * - R2-15
     - The worst hold through the partitions' inputs fell from +0.067 to +0.055 ns at the fast corner before repair, since the views miss R2-10's 0.02 ns
     - low
     - as R2-10
     - ``make flat-timing`` (func and shift, fast)

Spare clock points
------------------

The change that answers R2-6 and R2-10 (stand-in sinks at the spare
flops, flopless groups where no register is within reach, and the
clock-pin edge in the partition's views) was reviewed by a reviewer with
no part in it, who read the code of every stage that the change touches
and worked both levels' clock domains, both corners, scan shift and the
repair steps through it. It found nothing that breaks a later stage or a
check: route, ECO and final repair leave an unloaded ``dont_touch``
buffer alone, and neither ``scripts/clock_cells.py``, ``scripts/scan_shift.py``
nor the flat scripts trip on one. The findings below were not all run
against a build by the reviewer; the last column says what covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 29 29

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-16
     - ``make spare-hookup`` judges a clock point by distance and free slots only, so nothing times when the clock arrives there. A stand-in that the builder left beside a clock gate or an SRAM clock pin, or far from its leaf, gets a ``clkpt_`` buffer one stage off the tree's balance
     - medium
     - ``tests/clocks/clock_points.py`` reports each domain's clock points against its registers from the tree stage's latencies, which still hold the stand-ins; the arrival at a clock point after the final extraction is not timed
     - run 18's report ``clock_points_*.txt``; open for the final extraction
   * - R2-17
     - The partition's g20 and g21 lie in the side strip beside the middle macro, where run 17 had no clk_half sink, so their stand-ins make a new band tap whose balance chain then serves two clock points and nothing else
     - low
     - kept: the chain balances those points with the band's registers, which is what a later flop there needs; its cells are counted in the run record
     - ``clock_taps`` and ``clock_delay_cells`` in the tree stage's summary
   * - R2-18
     - The stand-ins are registers while the tree stage runs, so they count in the balance passes' means and can be the reference pin of the port budgets' mean arrival (three of the top's 18 clk_main sinks)
     - low
     - kept; the route stage reads the constraints only after deleting them, so every later stage and sign-off counts from the design's registers alone
     - ``make flat-timing`` and ``make clock-means`` on the final pair
   * - R2-19
     - ``make spare-hookup`` counted any unloaded tree buffer that traces to an ungated clock as a clock point with eight free slots, so an orphaned buffer of the tree would pass
     - low
     - the buffer must also carry ``dont_touch``, which the route stage gives only to a clock point (``1e1cde5``)
     - ``make spare-hookup``; no bad twin has an orphaned buffer
   * - R2-20
     - The views take one worst edge per corner for both early and late latency, so partition-to-top hold and setup into the partition read a few picoseconds optimistic where a pin sees a faster edge (117 ps against 130 at the slow corner), and ``make pin-edge`` fails only on a slower one
     - low
     - kept; the top's own figures come from flat timing, which sees each pin's edge
     - ``make flat-timing``, ``make pin-edge``
   * - R2-21
     - The flow decides that a group has no register within reach from its grid centre after global placement, counting every flop, and ``make check-floorplan`` decides it from the middle of the group's cells after legalization, counting scan flops, so a group near 225 um could be judged differently (the top's g14 stands 247 um from its nearest register)
     - low
     - kept; the check fails on any difference, so it cannot pass a group that the flow judged the other way
     - ``make check-floorplan``
   * - R2-22
     - Each stand-in is placed on its spare flop, so the tree stage's legalizer may move the spare cells of that group
     - low
     - kept; the spare groups stay within the reach that ``make spare-hookup`` measures on the final layout
     - ``make spare-hookup``
   * - R2-23
     - ``make pin-edge-bad`` and ``make spare-hookup-bad`` need a built pair, so ``make ci`` does not run them, and ``make check-spares-bad`` has no case of a flop in a group without a register in reach
     - low
     - each was run once and failed as it must (run 18's record); the missing case is listed
     - by hand on a built pair
   * - R2-24
     - The builder hung the partition's clk_main stand-in of g0 on a net above the leaves together with the lane register ``product_ir[13]``, and once the stand-in moved to its own buffer that register stayed there, 0.10 ns ahead of the other clk_main registers at the slow corner
     - low
     - kept; the partition's clk_main skew at the tree stage rose from 0.039 to 0.132 ns, within the 0.65 ns limit
     - ``make clock-skew-flat``, ``tests/clocks/clock_points.py``
   * - R2-25
     - Run 18's top fed the clock points of g8, g9, g12 and g13 from the net above their far leaf, so ``clkbuf_4_12_0_clk_half`` drove ten loads against Liberty's eight, and the top's sign-off failed on fanout
     - high
     - each clock point's buffer now takes its stand-in's place on the stand-in's own net, so no net gains a load (``flow/cts.py``, after run 18)
     - sign-off's electrical check, which passed on run 19 and on a trial of run 18's RTL


Findings on the RTL after release 2.0
-------------------------------------

These faults were found by runs at the partition's own pins and at the top's
ports, and by run 19's first sign-off. Each is fixed in run 19.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 29 29

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-26
     - ``rst_main_n`` alone, ending inside a pulse, stopped the clk_main weight reads until the next pulse's start while the clk_half sample counter ran on, so every later gate of the pulse and its dwell got the lanes' last sums
     - high
     - at the first main edge out of the reset the read counter takes the count, phase and running state that the sample count gives (``rtl/bp_control.sv``)
     - ``make reset-alone`` with only the gates that met the reset exempted, and its damaged copy ``resume``; bench run ``reset_traffic`` in the partition's sign-off
   * - R2-27
     - A dropped pulse was framed with the gate count register, which may hold the next dwell's count or reset's 128, so it swallowed the packets and dwells behind it
     - high
     - a dropped pulse ends at its own end beat, or at the register's length if that comes first (``rtl/dbf_deframer.sv``, model and interface)
     - bench run ``dwell_limits``, ``tests/test_model.py``
   * - R2-28
     - The partition was tested only through the top, which drives both partition resets from one sequencer, so no sign-off bench run reached a lone ``rst_main_n`` and the mutant of R2-26's new register survived
     - medium
     - the partition's bench runs on a copy of the top whose partition resets the bench can cut (``scripts/cut_top.py``)
     - ``make cut-top``, ``make cut-top-bad``, sign-off's mutants at the partition
   * - R2-29
     - The tree stage gave each register left over 300 um from its leaf a buffer of its own on the net above the leaf, so run 19's first top put nine on one net, which then drove 11 loads and failed sign-off's fanout check
     - high
     - far registers of one leaf share a buffer, up to eight within 100 um of each other, and the stage stops if the net above would drive more than eight (``flow/cts.py``)
     - sign-off's electrical check on run 19; the tree stage's own stop
   * - R2-30
     - The read resume of R2-26 required ``rst_half_n`` high at the first main edge out of a lone ``rst_main_n``, so a ``rst_half_n`` low on that middle edge alone, which the clk_half domain never samples, stopped the reads for the rest of the pulse and every later gate got the lanes' last sums
     - high
     - the resume judges ``rst_half_n`` only at a clk_half edge (``rtl/bp_control.sv``), where the clk_half domain takes it
     - ``make reset-alone`` run ``main_weight_edge_blip`` and damaged copy ``resume_middle``; bench run ``reset_traffic`` (a cut ending on a middle edge) and mutant proof ``resume_half_reset`` at the partition
   * - R2-31
     - The floorplan stage sized the partition's core from the synthesized area, so run 20's first netlist, 0.4% larger after the R2-30 change, grew the frozen outline by one row (1,897.56 um) and failed sign-off's ``die_area_um2`` goal at both levels
     - high
     - the stage takes the frozen outline as a setting (``DIE_SIZE``) and stops if the macro column, channels and regions no longer fit it; extra area only raises the utilization (``flow/floorplan.py``)
     - ``make outline-bad`` (short, off-grid and wide outlines); sign-off's goals at both levels on run 20
   * - R2-32
     - The repair stage placed fillers from the placer's own copy of the rows, which the diode moves made in the database since its last pass left stale, so run 20's second partition build put three fillers over shifted cells and stopped on the stage's placement check (DPL-0033)
     - medium
     - a placement pass with every cell held before filler placement (``flow/eco.py``); the route stage checks its placement before its fillers
     - the repair stage's own ``check_placement`` at both levels on run 20; the stale case was reproduced once outside the tree on that round's database
