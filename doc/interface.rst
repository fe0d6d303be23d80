Lambro-DBF interface
====================

Lambro-DBF (``lambro_dbf``) takes the 32 equalized complex streams of one
antenna face, forms eight dual-polarized beams (two in each of four
partitions), and accumulates per-gate covariance sums over a dwell. This document gives what is seen at the ports
and in the configuration space, with enough detail to verify the block
from it. *Lambro-DBF plan* gives the internal pipeline, sizes and
floorplan.

Block ports
-----------

All data ports are synchronous to one of the three functional clocks, which
are edge-aligned divisions of ``clk_main`` (see `Clocks and phase`_). Delays
are from the mean clock arrival at the block's registers.

==================  ===  ========  ===================================================
Port                Dir  Clock     Description
==================  ===  ========  ===================================================
``clk_main``        in             115 MHz chip clock, south edge
``scan_clk``        in             25 MHz test clock, used in shift mode only
``rst_n``           in   clk_main  synchronous reset, active low, 4.3 ns input delay
``in_data[47:0]``   in   clk_qtr   two complex samples, or a header or configuration word
``in_type[1:0]``    in   clk_qtr   beat type (see `Input beats`_)
``in_valid``        in   clk_qtr   a beat is on the bus
``in_phase``        out  clk_main  high in the main cycle before each clk_qtr edge (west)
``out_data[63:0]``  out  clk_qtr   record or status word
``out_valid``       out  clk_qtr   a word is on ``out_data``
``out_last``        out  clk_qtr   the word is the status word that ends a dwell
``out_phase``       out  clk_main  same as ``in_phase``, for the east neighbor
``test_mode``       in   static    selects ``scan_clk`` as the root clock
``scan_en``         in   scan_clk  shift enable
``scan_in[10:0]``   in   scan_clk  chain inputs
``scan_out[10:0]``  out  scan_clk  chain outputs
==================  ===  ========  ===================================================

Input timing is 2.0 ns minimum and 15.6 ns maximum after the clk_qtr edge.
Outputs must be stable 13.9 ns before the next clk_qtr edge. There is no
backpressure in either direction.

Clocks and phase
----------------

``clk_half`` and ``clk_qtr`` are made on the block by gating ``clk_main`` on
every second and every fourth edge. Every clk_qtr edge is a clk_half edge and
every clk_half edge is a clk_main edge. The neighbors run their bus on their
own clk_qtr, which they align to the block through ``in_phase`` and
``out_phase``. Both are high for exactly one main cycle, the one that ends
with a clk_qtr edge, so the edge at which a neighbor sees ``in_phase`` high is
a clk_qtr edge of the block. They are never high in two main cycles less
than four apart.

Reset
-----

``rst_n`` is sampled by clk_main. Let A be the first main edge at which it is
sampled low and S the last one. The block then behaves as follows.

=========  =================================================================
Edge       Event
=========  =================================================================
A+1        all three domain resets assert; no beat is accepted from here on
A+1..A+4   the dividers keep dividing, so each domain sees its own edges
A+5..S+9   every main edge is also a clk_half and a clk_qtr edge
S+9 (E0)   clk_main domain leaves reset; division restarts (E0 is an edge of
           every clock)
S+10       clk_half domain leaves reset
S+11       first clk_half edge out of reset
S+12       clk_qtr domain leaves reset; ``in_phase`` and ``out_phase`` go high
S+13       first clk_qtr edge out of reset; the first beat is sampled here
=========  =================================================================

The domain resets therefore stay asserted for at least eight main cycles,
however short the low level on ``rst_n``. ``in_phase`` and ``out_phase`` are
low in every main cycle that ends at an edge from A+5 to S+12. A neighbor that
drives a beat just after E0 has it accepted at S+13. After that, clk_qtr edges
are S+13+4k and clk_half edges S+11+2k.

A low sample at S+1 to S+7 only moves S to it. One at S+8 or later starts a
new sequence, with A at that sample.

Reset clears the pulse and dwell state, the configuration packet state, the
status counters and every valid bit. It sets every equalizer coefficient to
unity, the gate count to 128 and the steering set to 0. The contents of the
weight, correction and accumulator memories survive reset. Correction
writes still waiting in a partition and records not yet sent are lost. A
weight or correction write whose beat was taken in the last two clk_qtr
cycles up to A (at main edge A-8 or later) is lost too, because it would
reach its partition after the resets have asserted. A
reset during a dwell's last pulse therefore ends its output part-way:
records already sent stay sent, and no status word follows. A dwell that was
open when reset came is lost, and its pulses that follow are dropped and
counted (see `Dwells`_).

The block has one reset input, so its three domains always enter reset
together. The partition's own reset pins are described under
`Partition ports`_.

Input beats
-----------

One beat is taken at every clk_qtr edge at which ``in_valid`` is high.

=============  ========  ==================================================
``in_type``    Name      Contents
=============  ========  ==================================================
``2'b00``      sample    streams 2k (bits 23:0) and 2k+1 (bits 47:24)
``2'b01``      header    starts a pulse; bit 0 first pulse, bit 1 last pulse
``2'b10``      config    configuration packet word
``2'b11``      end       ends a pulse or a configuration packet
=============  ========  ==================================================

A complex sample is 24 bits, ``{Q[11:0], I[11:0]}``, each part in two's
complement. Streams 0 to 15 are the horizontal outputs of subarrays 0 to 15,
and streams 16 to 31 the vertical outputs of the same subarrays.

A pulse is a header beat, then exactly ``64 x G`` sample beats on consecutive
clk_qtr cycles, then an end beat, where G is the dwell's gate count. Every
16 sample beats make one snapshot (streams 0 to 31 in order), and every four
snapshots one range gate. The header bits are taken as follows.

=====  =====  ===========================================================
first  last   Meaning
=====  =====  ===========================================================
1      0      opens a dwell; its sums are started afresh
0      0      a middle pulse of the open dwell
0      1      the last pulse of the open dwell; its records are sent
1      1      a dwell of one pulse
=====  =====  ===========================================================

Bits of a beat that are given no meaning in this section or in
`Configuration packets`_ are ignored (header bits 47:2, for example).

Configuration packets
---------------------

A configuration packet is a run of config beats closed by an end beat.
Idle cycles inside a packet are allowed and keep it open. A packet is
accepted only between pulses. The first config beat is the packet
header and each later one writes one item, at an address that starts at
the header's and increases by one per beat.

============  =====================================================
Header bits   Field
============  =====================================================
47:46         target (0 registers, 1 weights, 2 correction)
43:40         partition mask, bit p for ``u_beamp`` (targets 1 and 2)
8:0           start address
============  =====================================================

Registers (target 0):

=========  ==========  ============  =========================================
Address    Bits        Reset         Meaning
=========  ==========  ============  =========================================
0 to 31    23:0        ``24'h400``   equalizer coefficient of stream a,
                                     ``{Q, I}``, 12 bits each with 10 fraction
                                     bits (unity is ``12'h400``)
32         7:0         128           gate count G, 1 to 128
33         2:0         0             steering set
=========  ==========  ============  =========================================

Weights (target 1): address ``{set[2:0], stream[4:0], phase}``, data bits
23:0 the lane's weight ``{Q[11:0], I[11:0]}``. The weight at phase b forms
beam b of the partition. Bits 47:24 are stored but not used, because the
partition has one lane (see *Lambro-DBF plan*).

Correction (target 2): address ``{beam[1:0], set[2:0], row, column}`` (7
bits; entries of beams 2 and 3 are stored but not used), data bits 31:0 ``{Q[15:0], I[15:0]}`` with 14 fraction bits (unity is
``16'h4000``). Row 0 forms H and row 1 forms V. Column 0 multiplies H and
column 1 multiplies V.

Rules for configuration:

- A register write takes effect for every sample of every later pulse. The
  gate count and steering set are copied when a dwell's first pulse starts
  and held until its last pulse ends, so a write inside a dwell takes effect
  at the next dwell.
- A weight write takes effect for the next pulse. The previous pulse's last
  weight read is always over before the write reaches the store.
- A correction write takes effect for every gate of the next pulse. It waits
  in the partition, in a queue of 16 writes, until the previous pulse has
  left the correction unit, so that pulse's last gate is still corrected with
  the old matrices. The queue is deeper than the number of beats that can
  arrive during that drain, so no write is lost.
- Two writes to one address take effect in the order of their beats, so the
  later one wins.
- A config beat inside a pulse is a protocol error (see `Errors`_); nothing is
  written.
- A write to an address outside the target's range, a gate count of 0 or
  over 128 (bits 7:0 of the data), or target 3, is a configuration error
  and writes nothing. Each such item counts one error. The address never
  wraps, so every item after the end of the range is an error too.
- The partition mask applies to targets 1 and 2 only. With mask 0 such a
  packet writes nothing, but its items out of range still count errors, as
  do the items of target 3 whatever the mask.
- A header or sample beat inside a packet counts one protocol error, closes
  the packet, and is then taken as it stands.

Signal processing
-----------------

The reference model (``model/lambro_model.py``) is bit-exact to the list
below. Shifts are arithmetic. ``round(x, n)`` is ``(x + 2^(n-1)) >> n`` and
``sat(x, lo, hi)`` clamps.

1. Equalizer: ``e = sat(round(c * x, 10), -2048, 2047)`` for each part, with
   c the stream's coefficient and ``*`` the complex product.
2. Beamforming, per snapshot and beam b: ``H_b = sum w(b,s) * e(s)`` over
   streams 0 to 15 and ``V_b`` over 16 to 31, at full precision (29 bits),
   with w from the dwell's steering set.
3. Range averaging: ``A = sum`` of H (and V) over the gate's four snapshots
   (31 bits), then ``q = sat(round(A, 15), -32768, 32767)``.
4. Polarization correction: ``H' = sat(round(c00 * qH + c01 * qV, 16),
   -8191, 8191)`` and ``V'`` with row 1, from the beam's matrix in the dwell's
   set.
5. Covariance over the dwell, pulse n = 0 .. N-1, in 32-bit two's complement:
   ``PH = sum |H'|^2``, ``PV = sum |V'|^2``, ``X = sum H' conj(V')`` and
   ``R = sum H'(n) conj(H'(n-1))`` over n >= 1 (0 for a dwell of one pulse).

A term is at most ``2 x 8191^2``, so 16 pulses cannot overflow a 32-bit sum.
A dwell is therefore closed at 16 pulses (see `Dwells`_).

Output records
--------------

On the last pulse of a dwell, one record of three words is sent for every
gate and beam, gate by gate as each gate's final sums are ready (so the
readout runs alongside the pulse, about 30 half cycles behind it), and within a gate for beams 0 to 7 in order
(beam ``2p + b`` is beam b of ``u_beamp``). The dwell ends with one status
word, marked by ``out_last``. Words leave at most one per clk_qtr cycle, and a
gate's 24 words take 24 of its 64 cycles.

====  ===============================  ================================
Word  Bits 63:32                       Bits 31:0
====  ===============================  ================================
0     PV                               PH
1     imaginary part of X              real part of X
2     imaginary part of R              real part of R
====  ===============================  ================================

Status word:

=======  ==============================================================
Bits     Field
=======  ==============================================================
7:0      dwells closed since reset, this one included (modulo 256)
15:8     pulses in this dwell
16       the dwell was closed by the 16-pulse limit
23:20    dwells abandoned since the previous status word
31:24    gate count of the dwell (128 reads as ``8'h80``)
34:32    steering set of the dwell
47:40    pulses dropped outside a dwell since the previous status word
55:48    protocol errors since the previous status word
63:56    configuration errors since the previous status word
=======  ==============================================================

Counters saturate at 255, and the abandoned-dwell count at 15. The first
beat after the dwell's last sample (normally its end beat) copies them into
the dwell's status word and clears them. If that beat is not an end beat,
its protocol error is counted first, and the beat is then taken as one
between pulses, so anything else that it counts (a dropped pulse, say) goes
into the next status word. Reset clears the counters too. An abandoned
dwell is not closed, so bits 7:0 do not count it. Bit 16 is set only when
the 16-pulse limit closed the dwell, not when the 16th header already had
its last bit. Other bits, 19:17 among them, are zero.

Each abandoned dwell (see `Dwells`_) counts one in bits 23:20 and one
protocol error in bits 55:48. The count lets the moment processor tell
scheduled dwells lost to a scan restart from other protocol errors. The
difference of the two counts is exact only while bits 23:20 are under 15
and bits 55:48 under 255. The cases below have a fixed outcome.

- A first-pulse header that arrives as a dwell's 16th pulse abandons the
  dwell of 15 pulses (the 16-pulse limit applies only to a header without
  the first bit). It counts one abandoned dwell and one protocol error, and
  the new dwell starts with that pulse as its first.
- An abandon never comes while the previous dwell's status word is still
  waiting to leave. That word leaves about 40 clk_qtr cycles after its
  dwell's last sample. When the beat that copies the counts comes later,
  the word leaves within 38 clk_qtr cycles after that beat, and two cycles
  after it if the dwell's records have already left. The earliest abandon
  comes after a new dwell's whole first pulse (a header and at least 64
  samples), which cannot start before that beat. Its counts were taken at
  the first beat after that last sample in any case, so the abandon goes
  into the next dwell's status word.
- A first-pulse header in place of the end beat of a dwell's last pulse
  abandons nothing, since that dwell is closed. It counts one protocol error
  in the closing dwell's status word and opens a new dwell.
- A header inside a pulse, a dropped one included, abandons nothing. It
  stands as a zero sample pair and counts one protocol error (see
  `Errors`_), so only a header taken between pulses can abandon a dwell.
- Sixteen or more abandons before one status word read as 15 there, while
  the protocol error count goes on to 255.
- A reset between an abandon and the next status word clears the count, so
  that word does not show it. A status word still waiting at the reset is
  lost with it (see `Reset`_).
- A dwell that is open when reset comes is lost without being counted as
  abandoned.

Dwells
------

A dwell opens with a first-pulse header and closes with the last sample of
its last pulse.
The following cases have a fixed outcome.

- A pulse whose header is not a first pulse, while no dwell is open, is
  dropped and counted in the next status word. It ends at its own end beat,
  which counts no error, or after the 64 x G beats that the gate count
  register gives, if that comes first. A header or config beat inside it
  does not end it. Such a beat takes one of the pulse's beats and counts one
  protocol error, so a first-pulse header there opens no dwell and a config
  beat writes nothing. A dropped pulse whose end beat has not come after
  64 x G beats ends there, as a kept pulse does, and the beats after it are
  taken as after a kept pulse's last sample (see `Errors`_).
- The 16th pulse of a dwell closes it as if its header had the last bit set,
  and the status word shows bit 16. A 17th pulse without the first bit is
  then dropped and counted.
- A first-pulse header while a dwell is open abandons that dwell without
  records or status, counts a protocol error and an abandoned dwell
  (status bits 23:20) and opens a new dwell.
- A new dwell's first pulse may follow the previous dwell's last pulse at
  once. The last gate of each dwell is corrected and accumulated with that
  dwell's own set and gate count, and the merge ends the dwell after its own
  last gate.

Errors
------

The block never stalls and never drops a beat silently. Within a pulse of
an open dwell the sample count is fixed by the gate count, so a wrong beat
never shifts the gates.

- Inside a pulse, a beat that is not a sample, or a missing beat
  (``in_valid`` low), stands as a zero sample pair and counts a protocol
  error. A dropped pulse's own end beat ends it instead (see `Dwells`_).
- After the pulse's last sample the next beat should be an end beat. Idle
  cycles before it are allowed. Any other beat counts a protocol error and
  is then taken as it stands, so a sample beat there counts two.
- Between pulses, a sample beat or a lone end beat counts a protocol error.

Partition ports
---------------

Each ``beam_part`` has its pins on its south edge. Inputs on clk_half come
from a register at the top and outputs on clk_half go to one.

======================  ===  ========  =============================================
Port                    Dir  Clock     Description
======================  ===  ========  =============================================
``clk_main``            in             main clock
``clk_half``            in             half-rate clock
``rst_main_n``          in   clk_main  clk_main domain reset, active low
``rst_half_n``          in   clk_main  clk_half domain reset, active low
``half_phase``          in   clk_main  high in each main cycle that ends with a
                                       clk_half edge
``bcast_valid``         in   clk_half  a sample is on ``bcast_sample``
``bcast_sample[23:0]``  in   clk_half  equalized sample ``{Q, I}``
``bcast_stream[4:0]``   in   clk_half  its stream
``bcast_start``         in   clk_half  a pulse starts; stream 0 follows 2 half cycles
                                       later and one sample every half cycle after it
``bcast_first``         in   clk_half  with ``bcast_start``, first pulse of a dwell
``bcast_last``          in   clk_half  with ``bcast_start``, last pulse of a dwell
``bcast_set[2:0]``      in   clk_half  with ``bcast_start``, the dwell's steering set
``bcast_gates[7:0]``    in   clk_half  with ``bcast_start``, the dwell's gate count
``cfg_valid``           in   clk_half  a write for this partition
``cfg_target``          in   clk_half  0 weights, 1 correction
``cfg_addr[8:0]``       in   clk_half  weight word, or correction entry in bits 6:0
``cfg_data[47:0]``      in   clk_half  write data (bits 31:0 for correction)
``rec_req``             in   clk_half  takes the word on ``rec_data``
``rec_valid``           out  clk_half  a gate record is waiting
``rec_last``            out  clk_half  the record is its dwell's last gate
``rec_data[63:0]``      out  clk_half  the record word at the read pointer
``test_mode``           in   static    test mode
``scan_en``             in   scan_clk  shift enable
``scan_in[1:0]``        in   scan_clk  chain 0 clk_main domain, chain 1 clk_half
``scan_out[1:0]``       out  scan_clk  chain outputs
======================  ===  ========  =============================================

A record is the six words of one gate (beams 0 and 1, three words each). While
``rec_valid`` is high, ``rec_data`` shows the word at the read pointer, which
starts at 0. A clk_half edge with ``rec_req`` high takes that word, and the
next word shows from that edge. The edge that takes the record's last word
clears ``rec_valid``. ``rec_req`` is ignored while ``rec_valid`` is low. The
next gate's record is never ready before 64 half cycles after the previous
one.

The block builds the partition with one lane (``LANES`` = 1), as described
above. With ``LANES`` = 2 the partition forms beams 0 to 3: weight data bits
47:24 are lane 1's weight for beams 2 and 3, the correction entries of beams
2 and 3 are used, and a record is twelve words, beams 0 to 3 in order.

The top keeps the partition's inputs within the following limits.

- A ``bcast_start`` comes no earlier than the half cycle after the previous
  pulse's last sample.
- No configuration write comes from a ``bcast_start`` through the half cycle
  of its pulse's last sample.
- ``cfg_valid`` is high in at most one of any two consecutive half cycles.
- Every word of a record is taken within 49 half cycles after ``rec_valid``
  rises, at one word every two half cycles.

``rst_main_n`` alone resets the weight port, the weight read counter and
the lane steering (the lanes and the sample register hold no state across
a pulse's first sample, so they need no reset), and ``rst_half_n`` alone the
counters, tags, averager, correction, covariance, correction queue and record
buffer. The 1024-word memories are
disabled while ``rst_half_n`` is low. ``bcast_*``, ``cfg_*`` and ``rec_req``
are ignored in any cycle in which ``rst_half_n`` is low. A transfer on these
ports is taken or ignored as a whole, by both resets' values at the clk_half
edge that ends its half cycle, so a reset that ends on the middle main edge
lets the transfer of that half cycle in. ``rst_half_n`` acts only at the
clk_half edges that sample it, so a ``rst_half_n`` that is low on a middle
edge alone resets nothing. While ``rst_main_n`` alone is low the
weight port ignores writes, and a pulse that it cuts still sends every gate's
record, with undefined sums for the gates that met the reset. These are the
gates with a sample whose half cycle on the broadcast bus begins from four
main edges before the reset's first low sample to two main edges after its
last. At the first main edge out of the reset the weight reads pick up in
step with the sample count, so every other gate of the dwell has exact
sums. At the top both resets come from one sequencer, so
they always assert together.
