Lambro-DBF plan
===============

Lambro-DBF is the digital beamformer of one antenna face of a short-range
phased-array weather radar. It takes 32 complex streams (16 dual-polarized
subarrays, 12-bit I/Q) from the downconverter, equalizes each stream, forms
eight horizontal and vertical beam pairs, averages four snapshots per range
gate, corrects each beam's polarization with a 2x2 complex matrix, and
accumulates per-gate covariance sums over a dwell for the moment processor.
It is built in IHP SG13G2 at 115 MHz as a top level (``lambro_dbf``) and
four copies of one hardened partition (``beam_part``, ``u_beam0`` to
``u_beam3``). What is seen at the ports is specified in *Lambro-DBF interface*.
This document gives the internal design, its budgets and the floorplan.

Rates
-----

==================  ====================================================
Item                Value
==================  ====================================================
clk_main            115 MHz (8.6957 ns), chip clock pin, south edge
clk_half            57.5 MHz, clk_main gated on every second edge
clk_qtr             28.75 MHz, clk_main gated on every fourth edge
scan_clk            25 MHz, test pin, shift mode only
Snapshot            32 streams in 16 beats, 64 main cycles
Gate                4 snapshots, 256 main cycles or 64 clk_qtr cycles
Pulse               1 to 128 gates
Dwell               1 to 16 pulses
Beams               2 x LANES per partition, 8 per chip at LANES = 1
==================  ====================================================

A snapshot every 64 main cycles is 1.80 MS/s per channel. The bus carries
one beat on every clk_qtr cycle during a pulse, so the whole datapath runs
at the bus rate and never stalls.

Lanes
-----

The partition's size is set by its number of lanes (LANES), each of which
forms two beams. The requirements plan two lanes and accept one to three,
and ask for the count that comes nearest 18,000 placed cells per partition.
The first synthesis of the full RTL gave the following (generic mapping
without buffering, slow corner, before scan).

======  ====================  ==========  ==============
LANES   Cells per partition   Area (um2)  Beams per chip
======  ====================  ==========  ==============
1       26,400                382,000     8
2       34,700                510,000     16
======  ====================  ==========  ==============

The lanes themselves are small (5,100 cells each). Most of the partition is
the correction and covariance units and the record buffer, which serve two
beams or four alike, so no lane count reaches the estimate. One lane comes
nearest and also fits the 2:1 outline at 56% utilization with the 150 um
side strip, where two lanes would need a partition about 2.2 mm tall. We
therefore build LANES = 1, eight beams per chip. Three lanes would need
larger macros and dwells of at least two pulses and were not synthesized.

Units
-----

Top level:

===================  ==========  =============================================
Unit                 Clock       Job
===================  ==========  =============================================
``dbf_clocks``       clk_main    test clock mux, three clock gates, phase
                                 counter, reset sequencer, phase outputs
``dbf_deframer``     clk_qtr,    beat parsing, pulse framing, dwell state,
                     clk_half    configuration packets, error counts, status
                                 snapshot, serializer to one sample a half
                                 cycle
``dbf_equalizer``    clk_half    one complex multiplier, 32 coefficients
``dbf_broadcast``    clk_half    one register copy of the sample, pulse and
                                 configuration bus for each partition
``dbf_merge``        clk_half,   reads the partitions' records in turn and
                     clk_qtr     drives ``out_*``
===================  ==========  =============================================

Partition:

===================  ==========  =============================================
Unit                 Clock       Job
===================  ==========  =============================================
``bp_weights``       clk_main    512-word weight store, read every main cycle
                                 during a pulse
``bp_lane``          clk_main    complex multiply-accumulate, beam 2l in even
                                 main cycles and 2l+1 in odd ones
``bp_control``       clk_main,   stream, snapshot and gate counters, weight
                     clk_half    address, gate tags
``bp_averager``      clk_half    sums four snapshots of H and V per beam
``bp_correct``       clk_half    2x2 complex correction per beam, one
                                 time-shared complex multiplier, queue of
                                 correction writes
``bp_covariance``    clk_half    read-modify-write of the covariance sums,
                                 record buffer for the merge
===================  ==========  =============================================

We keep the dwell state (dwell-open bit, pulse counter, the copied gate count
and steering set) in the deframer rather than in each partition. All four
partitions see the same pulses, so one copy is enough, the status word is
built where the counts are, and a dropped pulse never reaches the
partitions.

Word widths
-----------

Growth follows the rule of *Radar Signal Processor Architecture*, chapter
13, section 13.6: a dot product of N terms of M-bit operands needs up to
2M + log2 N bits. A complex product costs four real multiplies and two
adds (section 13.4.1 of the same chapter), and its sum of two products adds
one bit.

================================  ======  ==========================================
Point                             Bits    Derivation
================================  ======  ==========================================
Input sample, equalized sample    12      bus format, saturated after the equalizer
Weight                            12      one complex weight per lane and beam
Complex product                   25      12 + 12 + 1
Beam sum, 16 streams              29      25 + log2 16
Gate sum, 4 snapshots             31      29 + log2 4
Correction input                  16      round at bit 15, saturate
Correction coefficient            16      2 integer and 14 fraction bits
Corrected H' and V'               14      round at bit 16, saturate to +-8191
Covariance term                   28      2 x 8191^2 < 2^27 plus sign
Covariance sum, 16 pulses         32      16 x 134,184,962 < 2^31
================================  ======  ==========================================

The two requantization points are chosen so that full-scale inputs with unit
weights (about 2^11 x 2^11 x 16 x 4 = 2^28) keep their top bits through the
correction, and the 32-bit sums cannot overflow at the longest dwell. The
corrected values saturate symmetrically (to +-8191, not -8192), so the
largest term is 2 x 8191^2 = 134,184,962 and 16 of them sum to
2,146,959,392, just below 2^31 - 1 = 2,147,483,647. A 17th term would wrap,
so the deframer closes every dwell at 16 pulses.

Pipeline and latency
--------------------

The top deserializes each beat into two samples on consecutive half cycles,
equalizes them and registers one copy of each for every partition. In the
partition, a clk_main register captures the sample in the middle of its half
cycle, and each lane multiplies it by its even beam's weight in the first
main cycle and by its odd beam's in the second.

An input beat must reach a beam accumulator within 10 half cycles. The later
sample of a beat (stream 2k+1) is the longer one:

==================================  ===========
Stage                               Half cycles
==================================  ===========
Input register and deframer         1
Serializer                          1
Equalizer                           2
Broadcast copy                      1
Partition sample register           0.5
Lane multiplier (two stages)        1
Accumulate, odd beam                1
Total                               7.5
==================================  ===========

The 2.5 half cycles left are the reserve for timing fixes.

Weight read
-----------

The weight macro has 6.48 ns of clock-to-output at the slow corner, so its
output goes straight to the lane's weight register, with no logic between,
and that register is placed at the macro pins. The weight address therefore
runs one main cycle ahead of the sample. It is built from a stream counter
that ``bcast_start`` starts two half cycles before stream 0, so the even
beam's weight is in its register in the same main cycle as the sample.

For a sample shown by the broadcast register from main edge m0 (a clk_half
edge):

========  ================================================================
Edge      Event
========  ================================================================
m0        weight macro clocked with address (s, 0)
m1        sample register takes the sample; weight register holds w(s, 0);
          macro clocked with (s, 1)
m2        products of the even beam; weight register holds w(s, 1)
m3        complex product of the even beam; products of the odd beam
m4        even accumulator updated; complex product of the odd beam
m5        odd accumulator updated
m6        the averager (clk_half) takes both accumulators after streams 15
          and 31
========  ================================================================

Gate tags and draining
----------------------

The end beat of one pulse and the header of the next can arrive 4 half cycles
apart, while the last gate of the pulse still needs about 20 half cycles of
correction and covariance. Each gate therefore carries a tag {steering set,
gate, first pulse, last pulse, last gate} from the averager to the record
buffer. The last-gate bit is set from the gate count of the gate's own dwell,
so the merge ends each dwell after its own last gate even when the next
dwell has a different gate count.

Weight writes need no wait. Configuration beats travel the same pipeline as
samples and arrive behind the previous pulse's last sample, whose weight
reads are already over, and ahead of the next header. Correction writes do
wait. They enter a 16-entry queue and are written once the last gate of the
previous pulse has been corrected. At most about 10 beats can arrive during
that drain, and the next pulse's first correction comes at least 128 half
cycles after its header, so the queue never overflows and is always empty in
time.

Memories
--------

==============  ===================================  =========  ==============================
Instance        Kit macro                            Clock      Address
==============  ===================================  =========  ==============================
weights         RM_IHPSG13_1P_512x64_c2_bm_bist      clk_main   {set, stream, phase}
correction      RM_IHPSG13_1P_64x64_c2_bm_bist       clk_half   {beam, set, row}
accumulator A   RM_IHPSG13_1P_1024x64_c2_bm_bist     clk_half   {beam, gate, word}
accumulator B   RM_IHPSG13_1P_1024x64_c2_bm_bist     clk_half   {beam, gate, word}
==============  ===================================  =========  ==============================

Accumulator A holds {PV, PH} and X. Accumulator B holds R and the previous
pulse's H'. Each (beam, gate) update is two reads and two writes in each
macro, 16 accesses per macro in the 128 half cycles of a gate. The 1024-word
macros cannot cycle at 115 MHz, so they stay on clk_half and are disabled
while their domain is in reset. The kit has no 512x48 macro, so the weight
store masks off the top 16 bits of a 512x64. Every wrapper ties the BIST pins
and sets ``A_DLY`` high.

An SRAM output may load its net with 64 fF (the kit's Liberty views).
Sign-off's extraction read one of them 1.2% above the flow's own (run 09:
``A_DOUT[34]`` of the correction macro, 64.79 fF at the slow corner, which
the flow read under the limit), so placement and repair read run-time
copies of the SRAM views whose limit is 5% lower (``MACRO_CAP_MARGIN``,
``flow/cap_margin.py``). On run 09's routed partition that lower limit
flags six outputs of the correction macro, that one among them, for the
ECO's repair. Synthesis, the partition's views and sign-off read the kit's
views. In run 10 the flow flagged 18 of them, and sign-off's worst was
61.46 fF.

On the last pulse of a dwell the final sums of a gate also go into a one-gate
record buffer (six words). The merge reads the four partitions' buffers in
turn, 24 words in 24 of the gate's 64 clk_qtr cycles, so a buffer is always
empty before the next gate's record is ready.

Clocks and reset
----------------

A clock mux at the root selects ``scan_clk`` when ``test_mode`` is high. Three
clock gates of one kind (``sg13g2_slgcp_1``) follow it: one always enabled,
one on every second edge and one on every fourth. The three clocks are
edge-aligned by construction and track over corners. In shift mode the test
enables pass ``scan_clk`` to every flop. The constraints create clk_half and
clk_qtr as generated clocks on the gate outputs. Every crossing among the
functional clocks is a plain synchronous path, timed with no multicycle or
false path. A clk_half to clk_main path, like a clk_qtr to clk_half one, gets
one period of the faster clock.

The reset sequencer samples ``rst_n`` on clk_main, stretches any low level to
at least eight main cycles, and drives the three domain resets from clk_main
registers, so they are timed as one-main-period paths. The dividers keep
dividing for four main cycles so that each domain takes its reset on its own
edges, then the phase counter is held at 3 and the gate enables are forced
on. A counter loaded with a constant while ``rst_n`` is low makes every clock
known in a four-state simulation. The domains leave reset in the order main,
half, qtr, each in the main cycle before an edge of its own clock. The edge
table is in *Lambro-DBF interface*.

Clock budgets
-------------

Insertion delay is at most 5.1 ns from the block clock pin for each
functional clock. Skew is at most 0.8 ns within each domain and between
clk_main and each divided clock at crossing registers, both measured flat.
We share these between the levels. The top's branches to one partition's
``clk_main`` and ``clk_half`` pins may differ by up to 0.15 ns, and the
partition is hardened with 0 to 0.15 ns of source latency on each clock pin,
so its own crossings close at both corners whatever the top's branches do.
Its own skew must then stay within 0.65 ns.

Flat insertion is the top's path to a partition's clock pin plus the
latency inside the partition, and the top's own registers are delayed to
the partitions' mean arrival. In release 1.2 (run 14) the pins were reached
at 1.78 ns and the partition's registers 2.03 to 2.60 ns later at the slow
corner, 4.69 ns in all, and most of the inside latency was balance rather
than tree. We aim for at most 3.8 ns, which leaves about 2.0 ns for the
partition behind a pin at about 1.6 ns.

Inside the partition, clk_half reaches 2,413 registers in three bands of
the macro column through a trunk buffer at its pin and a tap per band.
clk_main reaches 411 registers in the band at the pins. About 1,730 of the
clk_half registers sit behind 28 clock gates (``sg13g2_slgcp_1``, the kit's
only gate). The tree builder balances each tap's ungated registers against
its gated ones with delay buffers, so the gated branches set the latency.
In run 14 a gated branch of band 3 took the following at the slow corner.

=================================  ========
Stage                              Run 14
=================================  ========
Trunk buffer at the pin            0.15 ns
Wire up the strip and tap delay    0.45 ns
Tap buffer                         0.14 ns
Tree to the gates                  0.43 ns
Gate and first tree buffer         0.75 ns
Tree below the gate                0.60 ns
=================================  ========

The gate of drive 1 drove up to 80 fF of wire to the first buffer of its
tree, which the builder puts in the middle of the gate's registers, while
the placer had left the gate anywhere in its net's box (up to 540 um
away). The flow now moves every clock gate to the middle of its registers
before the tree is built (``CENTRE_GATES``), so the gate drives a short wire
and the tree's own buffers drive the long one (the latest gate took 0.27 ns
in run 15's trial, against 0.46 ns). The gating checks then see a longer
enable wire. The worst are ``rst_half_n`` into the 16 entry gates of
``u_correct``, clk_main to clk_half paths with one main period less the
top's 3.0 ns: 0.015 ns at the tree stage of run 15's trial, where the
enable's ``nor2_1`` drove 54 fF, and 0.50 ns after repair. The taps
and the trunk buffer are ``sg13g2_buf_16``, since they drive the strip's
longest wires.

The trees are built and balanced on placement parasitics. With the
platform's wire values for clock nets (2.49 ohm/um, 0.145 fF/um), run 14's
trees read 0.35 ns late on clk_half and 0.05 ns on clk_main against the
final extraction, so clk_main's pin delay, balanced on the estimate, left
its registers 0.34 ns behind clk_half's. The tree stage now estimates clock
wires with Metal4's values (0.63 ohm/um, 0.166 fF/um), and on run 14's
trees both clocks then read 0.05 to 0.06 ns late at the partition and
within 0.07 ns at the top.

clk_main is still delayed at its pin until its registers' mean arrival
meets clk_half's at the slow corner, since the two clocks cross in both
directions at every lane, and the band taps still get delay until the
bands' means meet. Both delays are chains of ``sg13g2_buf_2``, so that the
added delay is made of the same kind of cell as the trees and its edges
stay sharp; no clock path at either level holds a delay cell. In the trial
build of run 15 the pin chain fell from 17 buffers (1.72 ns) to 10, the
band taps from five buffers to two, the builder's delay buffers from 35 to
27, and the partition's registers arrive 1.70 to 2.01 ns (clk_half) and
1.86 to 1.91 ns (clk_main) after their pins, extracted, against 2.03 to
2.46 ns and 2.55 to 2.60 ns in run 14. The partition is hardened with 0 to
0.15 ns of source latency on each pin, as before, and its own skew must
stay within 0.65 ns.

At the top, each root's own registers, its clock gates' registers and its
partitions' pins are groups that are delayed to the latest group's mean
arrival, with ``sg13g2_buf_2`` only. The trunk to the partitions and the
gates' branch already start with a buffer of their own beside the root's
driver, so only the root's own registers get a head buffer; run 14's head
on the partitions' trunk added 0.19 ns to every partition pin. The first
buffer of a chain also relieves the root's driver and measures a smaller
step than the rest, so the step is measured on the second buffer and each
batch fills half of the gap that is left (``PART_FILL``). That first buffer
also takes a ``sg13g2_buf_16`` input off the root and puts a smaller one on,
so the groups aligned before it come earlier, and a second pass tops them
up. The top's registers must wait for the partitions' inside
latency, now about 1.8 ns, which takes 10 to 22 buffers per group. The
trunks to the partitions' two clock pins get the same number of buffers,
so that their extracted delays track.

With all of that (run 16), the top reached the partitions' pins 1.90 to
1.98 ns after the block's clock pin at the slow corner, where we had
assumed 1.6 ns, and flat insertion came to 3.907, 3.967 and 3.819 ns
(clk_main, clk_half, clk_qtr). The extracted path to a clk_half pin was
the following (each stage with the wire into it, late arrivals of the
extracted top at the slow corner).

=====================================  ========  ==============
Stage                                  Run 16    Second attempt
=====================================  ========  ==============
Port and clock mux                     0.314 ns  0.312 ns
Builder's buf_16 after the mux         0.144 ns  0.147 ns
Builder's second buf_16                0.109 ns  taken out
Root gate                              0.286 ns  0.293 ns
Trunk buffer beside the gate           0.204 ns  0.204 ns
Buffer at the pins' middle             0.192 ns  0.188 ns
Two buffers to the middle of a pair    0.488 ns  0.494 ns
Buffer before the pin                  0.207 ns  taken out
Wire to the pin                        0.002 ns  0.032 ns
Pin of u_beam1's clk_half              1.945 ns  1.669 ns
=====================================  ========  ==============

Each stage is mostly the buffer's own delay. Moving the trunks to Metal5
would not have helped much, since about half of their wire was already on
it in run 16 (5,500 of 10,700 um). So the second attempt takes out two
buffers. The builder treats the three root gates as the sinks of the net
above them, and gave that net two levels of buf_16 for gates that stand
within 190 um of each other. The lower level is now taken out
(``trim_root_gates``). The last trunk buffer before each
pin drove only the pin and 20 um of wire, while the buffer at the middle
of each pair already drove both 494 um runs; now that buffer drives the
pins (``PIN_REACH``, 600 um). On a trial top built on run 16's partition,
flat insertion came to 3.744, 3.757 and 3.602 ns, with the pins at 1.67
to 1.77 ns, and release 2.0's build (run 17) gave the same figures. The pins now see a slower edge (117 to 130 ps at the slow
corner against 31 to 36), which adds about 0.05 ns inside each partition
(design review R2-10).

The top's port budgets count from the register nearest the mean clock
arrival, which the sign-off command's ``sdc.tcl`` picks. Sign-off of the top
reads the partitions as views and takes the mean over the top's own
registers; flat timing across the levels takes it over every register of
the block, and the partitions' registers sit later on the tree. In run 09
the whole block's clk_main mean lay 0.23 ns (fast) and 0.43 ns (slow)
after the top's reference register, and the top's flat functional hold
missed by 0.010 ns at ``scan_out[0]``, which the top's repair had seen at
+0.126 ns. The partition's views stage therefore writes its registers'
count and mean latency from each clock pin at each corner, and the top's
functional ECO lowers each referenced minimum output delay by how far the
whole block's mean lies after its reference register, in the repair
session only (``flow/flat_reference.tcl``); sign-off's constraints are
unchanged. One minimum output delay serves both corners, so the larger
shift is taken: on run 09's top that is 0.425 ns on the seven clk_main
outputs (``scan_out`` 0, 3, 5, 7 and 9, ``in_phase``, ``out_phase``),
0.004 ns on the clk_qtr ones and none on clk_half's, and the fast corner
then gets up to 0.2 ns more hold than flat timing asks at those seven
ports. Only outputs move: a later reference gives an input more hold and
flat setup passed (+0.271 ns in run 09). In run 10 the shift was 0.360 ns,
and the worst flat functional hold became +0.079 ns, on a register of the
top's deframer (``u_deframer/packet_addr[6]``).

Partition port budgets
----------------------

The budgets at the partition boundary are our own and are carried by its
constraints. They assume the broadcast registers are placed under each
partition and the reset and merge registers in the top strip.

==============================  ========  ============  ==============================
Ports                           Clock     Input/output  Budget (ns, min and max)
==============================  ========  ============  ==============================
``bcast_*``, ``cfg_*``,         clk_half  in            0.5, 3.5
``rec_req``
``half_phase``, ``rst_*``       clk_main  in            0.5, 3.0
``rec_*``                       clk_half  out           0.0, 8.0
``scan_in``, ``scan_en``        scan_clk  in            0.0, 8.0 (20% of 40 ns)
``scan_out``                    scan_clk  out           0.0, 8.0
==============================  ========  ============  ==============================

The resets were first given 4.0 ns outside. Inside the partition
``rst_half_n`` runs up the side strip to the correction unit, where it
clears a counter through about ten gates, and the partition missed that
path by 0.38 ns at global route (run 04), so the top's share is now 3.0 ns.
The top times its own part of these paths against the partition's views.

A ``bcast_sample`` bit is captured by a clk_main register one main period
after its clk_half launch, so 3.5 ns outside leaves about 4.9 ns inside for
the wire to the lanes and the register's setup. The phase outputs of the top
carry the same 4.3 ns budget as ``rst_n``.

Scan
----

Full scan with the clock gates' test enables. Each chain stays inside one
functional domain, so shift hold sees the skew of one tree only.

=========  ============================  ============
Chain      Domain                        Scan ports
=========  ============================  ============
0          top clk_main                  ``scan_in[0]``
1          top clk_half                  ``scan_in[1]``
2          top clk_qtr                   ``scan_in[2]``
3 + 2p     ``u_beamp`` clk_main          ``scan_in[3+2p]``
4 + 2p     ``u_beamp`` clk_half          ``scan_in[4+2p]``
=========  ============================  ============

Floorplan
---------

The die is a rectangle of about 2:1. The four partitions stand in a row along
the north edge, 25 um apart, and the top logic is a strip along the south
edge. Data enters at the southwest corner, flows east along the strip, rises
into each partition at its south edge, and the records return to the strip
and leave at the southeast corner.

In each partition the four macros form a column along the north edge. The
SRAMs have all their pins on the south edge and block Metal1 to Metal4, and
the partition routes no higher than Metal5, so no wire can cross a macro
upright. Each macro therefore faces the logic that drives it:

==============  ===========  ==========================================
Macro           Orientation  Faces
==============  ===========  ==========================================
Weights         R0           lanes, averager and control in the south
Correction      R0           ``u_correct`` in the channel below it
Accumulator A   MX           ``u_covariance`` in the channel above it
Accumulator B   R0           ``u_covariance`` in the same channel
==============  ===========  ==========================================

The correction macro and accumulator A stand back to back with only their
halos between them, and those rows are removed west of the side strip. Each
unit is fenced into its region. An upper macro's outputs must be buffered
within about 300 um of their pins (``A_DOUT`` allows 64 fF at 0.173 fF/um),
which the channels allow. All partition pins are on the south edge, with
the clock pins at its middle.

The 150 um side strip on the east carries every net that joins two bands
of the column. Such a net gets a buffer in the strip on its driver's side
of the first macro and one in the strip beside each band of loads beyond,
so each piece stays inside one band or runs up the strip (about 630 nets:
the averager's results and the configuration to ``u_correct``, the
corrected samples to ``u_covariance`` and the records back to the pins).
Without these buffers the global router sends the nets straight over the
macros, and the estimate of run 02 overflowed 1,861 gcells; with them it
overflows none. clk_half reaches registers in three bands, so it gets a
trunk buffer at its pin and a tap per band, in the strip above the first
macro. The tree builder builds each band's tree below its tap, and buffers
at the taps bring the bands' mean arrivals together (Clock budgets).

Sizes
~~~~~

The sizes follow from the synthesized area with scan (flow report
``2_floorplan/derivation.txt``).

==============================  ==========================  =====================================
Item                            Value                       Derivation
==============================  ==========================  =====================================
Partition cell area with scan   478,243 um2                 synthesis, 35,251 cells
Allowance for tree and repair   1.15                        cell area after tree and repair over
                                                            the scan netlist, 1.158 in run 03
Partition core width            954.72 um                   macro 784.48 + side strip 150 + halos
Partition core height           1,878.66 um                 area at 56% with the allowance
                                                            (regions at 0.68 density need 1,869.48)
Macro channels                  325 um and 284 um           from the area of the correction and
                                                            covariance logic fenced in them
Partition die                   963.36 x 1,893.78 um        core plus 4 um margins
Planned utilization             56.0%                       478,243 x 1.15 / 982,180 um2 free
Top strip height                200 um                      area alone gives 98 um; a 102 um strip
                                                            overflowed 5,231 gcells on Metal3
Die                             see the freeze table        four partitions 25 um apart
==============================  ==========================  =====================================

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen with the outline below, which the routed runs were built
on (the partition to GDS in run 04). After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, and the record of
the run that shows it. The floorplan stage takes the outline as a setting
(``DIE_SIZE``) and stops if the macro column, its channels and the south
region no longer fit it. A netlist whose area alone would need a taller
core only raises the utilization, which the final check judges (54 to
58%).

==============================  ======================================================
Item                            Frozen value
==============================  ======================================================
Partition                       963.36 x 1,893.78 um (1,824,392 um2), 56% planned
Partitions                      four in a row on the north edge, 25 um channels
Top strip                       200.34 um of rows under the partitions
Die                             3,948.96 x 2,131.92 um, 8,418,867 um2 (1.85:1)
==============================  ======================================================

Changes after the freeze:

=======================  ====================================================  ==========================
Change                   Reason                                                Shown by
=======================  ====================================================  ==========================
``bp_control`` and       A reset of the partition alone that ends on the       ``make reset-alone``,
``bp_weights`` judge     middle main edge of a half cycle let the clk_half     four of ten runs failed
both resets at the       side take a pulse start or weight write that the      before and all ten pass
clk_half edge            clk_main side dropped (or the reverse)                after (run 09)
ECO 1: ``dbf_deframer``  ECO 1's change request: the moment processor must     bench run
counts abandoned dwells  tell dwells abandoned by a scan restart from other    ``abandoned_dwells`` at
in status bits 23:20     protocol errors. A 4-bit saturating count beside      both levels, which six
                         the status counters, copied into the dwell            damaged copies of the
                         snapshot. Release 1.2 carried it as an ECO on         count fail
                         release 1.1's routed top. From release 2.0 it is in
                         the base RTL, model and bench, and both levels are
                         built from them
``bp_control`` resumes   A lone ``rst_main_n`` ending inside a pulse stopped   ``make reset-alone``, two
the weight reads after   the clk_main reads until the next start while the     of ten runs failed before
a lone ``rst_main_n``    clk_half counter ran on, so every later gate got      and all ten pass after;
                         the lanes' last sums (design review R2-26). One new   bench run
                         register marks the first edge out of reset            ``reset_traffic`` at the
                                                                               partition (run 19)
``dbf_deframer`` ends a  A dropped pulse framed by the gate count register     bench run
dropped pulse at its     swallowed the packets and dwells behind it (design    ``dwell_limits``, which
end beat                 review R2-27). No new register                        failed before (run 19)
``bp_control`` judges    The resume above required ``rst_half_n`` high even    ``make reset-alone`` run
``rst_half_n`` for the   on a middle edge, so a ``rst_half_n`` low there       ``main_weight_edge_blip``,
resume only at a         alone stopped the reads for the rest of the pulse     which failed before;
clk_half edge            (design review R2-30). No new register                bench run
                                                                               ``reset_traffic`` at the
                                                                               partition (run 20)
=======================  ====================================================  ==========================

Spare cells
-----------

Both levels carry groups of spare cells, so that a later change can be
made in the metal layers alone. The place stage adds them right after
global placement (``flow/spares.py``), on a grid over every area of rows:
each fenced region of the partition, the three pieces of its side strip
beside the macros, and the top's strip. Rows stop at the macros' halos, so
no group stands over a macro. A spare's name starts with ``spare_`` and
gives its group, cell and number (``spare_g12_nand2_1_0``).

Every input of a spare is held low by an ``sg13g2_tielo`` of its own
group, at most eight pins on one tie cell because Liberty's fanout limit
of 8 binds tie nets too. Outputs are open. The flops are held in reset
with their clock pins tied, so they are on no clock tree and the chains
leave them out. Gates, tie cells and tie nets carry dont_touch, so no
repair can remove, resize or buffer them. The flops are left free, because
a dont_touch flop stops the tree builder, but with a tied clock no timing
path and no repair reaches them. The place stage writes
``4_place/spares.txt`` (groups, cells by type, area and each group's
place), and ``make check-floorplan`` lists the spares and fails on any
that is in a chain, has a clock pin on a clock or has an input that a tie
cell does not hold (``make check-spares-bad`` shows it failing).

To use a spare, an ECO clears dont_touch on the cell and on its tie net,
since a pin of either cannot be disconnected (ODB-0369, ODB-0372), and
renames the cell out of the ``spare_`` prefix. A constant 1 is a spare
inverter on a tie net.

Reach
~~~~~

A change made from spares sends a signal from the logic near a register
out to a group and back. We let that detour add a tenth of the clk_main
period at the slow corner, 0.87 ns, to what the same cells would take
side by side. In release 1.2's partition, 848 of the 883 clk_main
endpoints have at least that much setup slack. The model has an
``sg13g2_buf_1`` driving D um of wire to the spare, whose output drives D
um back to a register's D pin. Cell delays come from the slow Liberty
tables (1.08 V, 125 C), the worse of rise and fall and the slowest input
pin. The wire is an Elmore line of 2.07 ohm/um and 0.173 fF/um, the
``set_wire_rc -signal`` values of the platform's ``setRC.tcl`` that the
flow's placement estimate uses. The table is written by
``scripts/spare_reach.py``, and ``make spare-reach`` fails when a row here
is more than 5 um off.

============================  =================================
Spare cell (input)            Largest D within 0.87 ns
============================  =================================
``o21ai_1`` (A2)              269 um
``a21oi_1`` (B1)              292 um
``nor2_1`` (B)                292 um
``nand2_1`` (A)               328 um
``inv_1``                     383 um
``mux2_1`` (A0, A1)           427 um
``buf_1``                     430 um
``inv_2``                     464 um
``buf_2``                     509 um
============================  =================================

Nearly all of the time is the gates charging the wire. This model leaves
out the slower edge at the register's D pin, which raises its setup time.
The same script times the o21ai case in OpenSTA on the slow library, with
the wire as 20 RC segments each way. At 269 um the detour adds 0.80 ns of
delay and 0.19 ns of setup, 0.99 ns in all, and the budget is reached at
234 um. The reach (``SPARE_REACH``) is therefore 225 um, counted as x plus
y, for both levels, and ``make spare-reach`` also fails if it ever lies
past the timed reach. The cells of the change itself come on top: the
buffer and the o21ai side by side take 0.21 ns, and the register's setup
0.35 ns.

Groups
~~~~~~

Each area of rows, w by h, is cut into nx by ny equal cells with a group
at each centre. The flow takes the fewest groups for which
w/2nx + h/2ny, the farthest any row lies from its group, stays within
225 um. Run 16 gave the following.

=============================  ==================  ======  ===============  =========
Area                           Size (um)           Groups  Pitch (um)       Farthest
=============================  ==================  ======  ===============  =========
Partition, south region        954.7 x 283.5       6 x 1   159.1 x 283.5    221 um
Partition, ``u_correct``       954.7 x 310.0       7 x 1   136.4 x 310.0    223 um
Partition, ``u_covariance``    954.7 x 264.6       6 x 1   159.1 x 264.6    212 um
Side strip, weights            149.8 x 211.7       1 x 1   149.8 x 211.7    181 um
Side strip, correction and A   149.8 x 449.8       1 x 2   149.8 x 224.9    187 um
Side strip, accumulator B      149.8 x 359.1       1 x 2   149.8 x 179.6    165 um
Top strip                      3,928.8 x 200.3     16 x 1  245.6 x 200.3    223 um
=============================  ==================  ======  ===============  =========

This gives 24 groups in the partition and 16 at the top. A group whose
centre has no register within 225 um gets no flop, since its flop could
find no clock leaf, reset or chain neighbour within reach either: the
partition's g23, in the side strip beside the top macros (311 um), and the
top's g14 and g15 at the east end of its strip (247 and 493 um), where no
registers stand. That leaves 23 spare flops in each partition and 14 at
the top, still more than ECO 1's 12. Their gates stay, for changes to the
logic there.

Cell mix
~~~~~~~~

The count is sized so that ECO 1 (run 13) could be built from the top's
spares alone, and a change of the same size from one partition's. ECO 1
added 12 ``sg13g2_sdfrbpq_1`` and 106 gates. Mapped onto the spares' cell
types it needs 12 flops and 137 gates:

=================  =====  =======================  ===  ===  =====  =====  =====  =====
ECO 1 cell         Count  Built from spares as     buf  inv  nor2   nand2  a21oi  o21ai
=================  =====  =======================  ===  ===  =====  =====  =====  =====
``buf_1``          38     buf                      38
``inv_1``          19     inv                           19
``nor2_1``         13     nor2                               13
``o21ai_1``        9      o21ai                                                   9
``a22oi_1``        8      a21oi, nand2, inv             8           8      8
``nor3_1``         5      two nor2, inv                 5    10
``nand2_1``        4      nand2                                     4
``a21oi_1``        4      a21oi                                            4
``a21o_1``         4      a21oi, inv                    4                  4
``nand2b_1``       1      inv, nand2                    1           1
``tiehi``          1      inv on a tie net              1
Total              106                             38   38   23     13     16     9
=================  =====  =======================  ===  ===  =====  =====  =====  =====

Each group takes its level's need divided by its group count, rounded up,
so the top's 16 groups hold three buffers, three inverters, two nor2 and
one each of nand2, a21oi and o21ai, and the partition's 24 two, two and
one of each of the others. Both get one flop, one mux2 and one xor2. ECO 1
used no mux2 or xor2, but an increment or a select costs three to five
gates without them. Drive strength 1 is used throughout, as in ECO 1 and
in most of the design's own cells, except one ``buf_2`` and one ``inv_2``
per group for the longest way back.

=======================  ===============  ===============
Cell                     Partition group  Top group
=======================  ===============  ===============
``sg13g2_sdfrbpq_1``     1                1
``sg13g2_buf_1``         1                2
``sg13g2_buf_2``         1                1
``sg13g2_inv_1``         1                2
``sg13g2_inv_2``         1                1
``sg13g2_nor2_1``        1                2
``sg13g2_nand2_1``       1                1
``sg13g2_a21oi_1``       1                1
``sg13g2_o21ai_1``       1                1
``sg13g2_mux2_1``        1                1
``sg13g2_xor2_1``        1                1
``sg13g2_tielo``         3                4
=======================  ===============  ===============

The count covers a change of ECO 1's size, not its distances. Such a
change takes a cell type from most of a level's groups, and many of its
detours are then longer than the reach. The reach serves the small change
of a few gates near any register, and a large one must have its detours
timed.

Clock points
~~~~~~~~~~~~

A spare flop also has to be hung on a clock leaf, given a reset and
stitched into a chain. ``make spare-hookup`` finds for each spare flop an
ungated leaf with a free slot in each nearby domain, a reset net, a chain
neighbour and a scan enable within the reach. In release 2.0 (run 17) it
found them for only 17 of the partition's 24 spare flops and 7 of the
top's 16 (design review R2-6): the tree builder filled its leaves to the
fanout limit of 8, the top's few ungated leaves lay far apart, the
partition's clk_half registers in some regions all sat behind clock gates,
and three groups had no register within reach.

The trees therefore provide a clock point for each spare flop in every
domain that it serves: the domain of its nearest register and each domain
with a register within 225 um. Before the trees are built, the tree stage
puts a stand-in sink (an ``sg13g2_sdfrbpq_1`` named ``clock_point_*``) at
the spare flop for each such domain, on the clock net of that domain's
nearest ungated register (``flow/cts.py``). The builder clusters it with
the registers nearby, or gives it a leaf of its own where there are none,
and balances it with the rest. Where the builder leaves a stand-in on a
net above the leaves, or in a leaf whose buffer stands more than two thirds
of the reach (150 um) away, the stand-in gets an ``sg13g2_buf_4`` of its
own beside it (``clkpt_*``), which takes the stand-in's place on its net,
so that no net gains a load (run 18's top fed four from the net above their
leaf, which then drove ten, and failed sign-off). The route stage deletes the stand-ins before it reads the
constraints (``flow/route.py``), so that each leaf that held one keeps a
free slot at the group. A buffer that a stand-in alone loaded keeps no
load and gets ``dont_touch``, and ``make spare-hookup`` counts such a
buffer as a leaf of its domain with eight free slots. The stage writes
``5_2_route/clock_points.json``, and ``tests/clocks/clock_points.py``
reports how far the clock points arrive from their domain's registers at
the tree stage.

In run 19 the partition has 29 stand-ins, of which 8 got a buffer of their
own and 12 left a buffer with no load; the top has 27, 22 and 23. At the
tree stage the partition's clock points arrive between 0.009 and 0.259 ns
after the mean of their domain's registers at the slow corner (clk_half,
whose registers span 0.220 ns), and the top's from 0.097 ns before to
0.270 ns after it (``runs/reports/19/clock_points_*.txt``). ``make
spare-hookup`` finds a hookup for all 23 of the partition's spare flops
and all 14 of the top's. The partition's g20 and g21 bring
clk_half into the side strip beside the middle macro, which had no clk_half
register, so that band gets a tap and a balance chain of its own (design
review R2-17).

Area
~~~~

============================  ======================  ======================
Figure (run 18)               Partition               Top
============================  ======================  ======================
Groups                        24 (23 with a flop)     16 (14 with a flop)
Spare cells and tie cells     263 and 72              222 and 62
Area                          4,248 um2               3,168 um2
Share of placed cell area     0.85%                   1.37%
Utilization at placement      51.02%                  29.04%
Utilization, final            57.38% (54 to 58%)      not budgeted
============================  ======================  ======================

Power
-----

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
(horizontal) and TopMetal1 (vertical), with Metal5 straps across each
macro's Metal4 supply pins and supply pins on TopMetal1. The top routes
signals up to TopMetal1 and carries power on horizontal TopMetal2 straps,
which meet the partitions' TopMetal1 pins by TopVia2. The strip's rows run
parallel to those straps, so the strip also gets vertical stripes that join
its rails to the TopMetal2 straps. The 3% static IR-drop limit is shared,
1.5% inside a partition and 1.5% at the top.
