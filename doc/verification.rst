Verification
============

The block is verified at its ports by one self-checking testbench
(``tb/lambro_dbf_tb.sv``) against a bit-exact reference model
(``model/lambro_model.py``). Both were written from *Lambro-DBF interface*
without reading the RTL. The model turns a list of input beats, idle cycles
and resets into the exact sequence of output words, and
``tests/cases/gen_cases.py`` writes each run's input beats and expected
words to ``tests/cases/``. The bench drives the beats as the downconverter
would, one per clk_qtr cycle, and compares every output word in order.

The sign-off command builds the bench with Verilator and runs it on the RTL
(``bench``), collects coverage and draws mutants. The partition is tested in
place, through all four copies, and at its own pins only for its resets
(below). The top drives both partition resets from one sequencer, so its
bench can never give a partition ``rst_main_n`` alone. The partition's
sign-off therefore runs the same bench and runs on a copy of the top
(``tb/lambro_dbf_cut.sv``, written by ``scripts/cut_top.py``) in which every
partition's ``rst_main_n`` is also cut by the bench's ``part_cut_n``. Nothing
else differs from ``rtl/lambro_dbf.sv``, and ``make cut-top`` fails when the
copy is out of date. The top's own sign-off runs the bench on the real top,
where ``part_cut_n`` drives nothing.

An expected word can be marked as having no defined value. The bench then
checks only its ``rec_last`` flag and that it has no unknown bits. Only the
partition reset in ``reset_traffic`` uses it.

Runs
----

=====================  ==================================================================
Run                    What it covers
=====================  ==================================================================
``workload``           a sustained three-pulse dwell, all partitions with their own
                       weights per beam and stream; prints ``snapshot_cycles``
``reset_short``        a one-cycle reset, then a header sampled at the first clk_qtr
                       edge out of reset
``reset_traffic``      reset inside a pulse of an open dwell, a dropped pulse, a new dwell;
                       resets shortly after a middle pulse's last sample; ``rst_main_n``
                       alone at the partitions in the middle of gate 1 of both pulses of
                       a three-gate dwell, for three main cycles (ending on a middle
                       edge) and for two (ending on a clk_half edge), gate 1 without
                       defined sums and gates 0 and 2 exact (partition sign-off only)
``phase_align``        bus aligned to ``in_phase`` only, resets of 8 to 11 cycles,
                       ``in_phase`` low while the gates are forced on
``dwell_boundary``     a dwell's last pulse followed at once by the next dwell's first
                       pulse with another set and gate count; late end beats
``config_after_end``   weight, correction and equalizer writes right after an end beat,
                       a 36-entry correction packet, the next pulse at once
``config_in_pulse``    configuration beats inside a pulse, correction packets straight
                       after a last sample
``gates_1``            one gate per pulse, sums one step from a rounding threshold
``gates_128``          128 gates, every partition's records in order
``dwell_limits``       dwells of one and 16 pulses and a 17th pulse, at full scale; a
                       16-pulse dwell whose 16th header has the last bit; a
                       17th pulse of one gate while the gate count register holds 3,
                       with a dwell right after it; a reset inside a dwell's second
                       pulse, then two dropped pulses, a packet and two dwells
``change_in_dwell``    gate count and set written inside a dwell
``abandoned_dwells``   status bits 23:20: none abandoned (with other protocol errors, a
                       dropped pulse and a first-pulse header inside a pulse), one, 15
                       and 17 before one status word, a first-pulse header as a dwell's
                       16th pulse, the earliest abandon after a status word is taken,
                       a reset between an abandon and the status word, and an
                       abandoning header with the last bit
=====================  ==================================================================

An abandon can never come while the previous status word still waits to
leave (*Lambro-DBF interface*, section Output records), so ``abandoned_dwells``
abandons as early as the bus allows after a status word is taken. Its
headers follow the last samples at once, with no end beats. The word leaves
38 clk_qtr cycles after the beat that takes it, and the abandon comes 65
cycles after that beat.

Six scratch copies of the RTL, each with one fault in the abandoned-dwell
count, fail ``abandoned_dwells``: the count not cleared at the status word,
not saturating, not cleared by reset, every protocol error counted as an
abandon, the live count read in place of the snapshot, and no abandon
counted for a first-pulse header as a dwell's 16th pulse. The copies are
not kept. No mutant of sign-off's draw falls in this count at either
level, so these copies are its only fault test.

Status bit 16 is tested by ``dwell_limits`` both ways: set by a dwell that
the limit closes, and clear in a dwell of 16 pulses whose 16th header has
the last bit. The bit is read only when a dwell closes, so that dwell is
the one input on which ``header_limit & ~header_last`` and
``header_limit | ~header_last`` differ. A scratch copy of the RTL with the
second form fails ``dwell_limits`` at word 171, the fourth dwell's status word
(``0000000001011004`` against ``0000000001001004``), and passes the other
11 runs. The copy is not kept. ``tests/test_model.py`` checks the same dwell
on the model, and fails on a scratch copy of the model that sets the bit
without regard to the last bit.

Other checks of our own:

- ``tests/test_model.py`` holds the model to hand-computed examples.
- ``scripts/fourstate.py`` runs the RTL in Icarus from reset with every
  register unknown and fails if ``out_valid``, ``out_last``, ``in_phase`` or
  ``out_phase`` is unknown after release. Without a reset it fails, as it
  must (``make fourstate-bad``).
- ``make mutants-prove`` proves sign-off's surviving mutants equivalent
  (Results, below).

Partition resets alone
----------------------

The top drives both partition resets from one sequencer, so the bench above
never asserts one without the other. ``make reset-alone`` runs one
``beam_part`` at its own pins in Icarus (``scripts/reset_alone.py`` with
``tests/reset/reset_alone_tb.sv``) and asserts each reset alone in the last
pulse of a two-pulse dwell A. The reset comes 24 samples into gate 1, while
samples arrive and gate 0's record is half read. The broadcast goes on while
the reset is low, ``rec_req`` stays high, and two writes to steering set 1
are driven. The access in the first cycle after the reset is the start of
dwell B (set 0), a weight write or a correction write. A last dwell C reads
set 1, so its records show which writes were taken. The expected records
come from the reference model, run with its unity equalizer, and its beams 0
and 1 are the partition's.

We count the first cycle after a reset as the half cycle taken at the first
clk_half edge after the reset's last low sample, which is how the reset table
of *Lambro-DBF interface* counts S+11 for the clk_half domain. Every run is
made twice. In the ``edge`` form the last low sample is on a clk_half edge,
as the top releases ``rst_main_n`` (S+9). In the ``middle`` form it is on the
main edge in the middle of a half cycle, as the top releases ``rst_half_n``
(S+10), so the access is driven while the reset is still low.
``main_weight_edge_blip`` is ``main_weight_edge`` with ``rst_half_n`` also
low at the single main edge after ``rst_main_n``'s last low sample. That is a
middle edge, which the clk_half domain never samples, so it must reset
nothing, and the run expects exactly what ``main_weight_edge`` expects.

==================  ===========================================================
Reset               Expected at the pins
==================  ===========================================================
``rst_half_n``      ``rec_valid`` is low after every clk_half edge that samples
                    the reset low. Words of A taken before the reset match the
                    model and the rest of A never comes. Both writes inside the
                    reset are ignored.
``rst_main_n``      The half-read record and the rest of A's records keep
                    coming through the reset, in order and with ``rec_last`` on
                    the last gate. The weight write inside the reset is ignored
                    and the correction write is taken.
both                The access in the first cycle after the reset is taken,
                    and B and C match the model.
==================  ===========================================================

The interface gives no sums for the gates of a pulse that met a
``rst_main_n`` reset. These are the gates with a sample whose half cycle on
the bus begins from four main edges before the reset's first low sample to
two main edges after its last, since each sample is read and steered at the
main edges from two before its half cycle to four after its start. The bench
logs every sample's gate and every main edge's reset level, marks exactly
those gates, and checks only their framing. Every other gate of the cut pulse
is checked word for word. In the ``weight`` runs the reset meets gate 1 only,
and in the ``start`` runs it is held past the pulse's end, so gates 1 and 2
meet it. We expect every gate's record to come, because the merge reads the
partitions in step. ``make reset-alone-bad`` makes five damaged copies of the RTL at
run time and each must fail a run that passes on the RTL, on its own check
(record buffer and covariance not reset by ``rst_half_n`` alone, weight
writes taken while ``rst_half_n`` is low, weight port not reset by
``rst_main_n`` alone, weight reads not resumed after ``rst_main_n`` alone,
weight reads not resumed when ``rst_half_n`` is low on the middle edge
after it).

Results, Icarus 13, about 4 s for all eleven runs, on the RTL before the
change of design review item S5 (commit ``7ae62ff``), on the RTL before the
read counter resumed after a lone ``rst_main_n`` (commit ``72f0d68``), on
release 2.1's RTL (commit ``a6c4023``) and on the current RTL.

============================  ==================  =========  ===========  ===========  =====
Run                           First-cycle access  Before S5  ``72f0d68``  ``a6c4023``  Now
============================  ==================  =========  ===========  ===========  =====
``half_start_edge``           start of B          pass       pass         pass         pass
``half_start_middle``         start of B          FAIL       pass         pass         pass
``half_weight_edge``          weight write        pass       pass         pass         pass
``half_weight_middle``        weight write        FAIL       pass         pass         pass
``half_correction_edge``      correction write    pass       pass         pass         pass
``half_correction_middle``    correction write    pass       pass         pass         pass
``main_start_edge``           start of B          pass       pass         pass         pass
``main_start_middle``         start of B          FAIL       pass         pass         pass
``main_weight_edge``          weight write        FAIL       FAIL         pass         pass
``main_weight_middle``        weight write        FAIL       FAIL         pass         pass
``main_weight_edge_blip``     weight write        FAIL       FAIL         FAIL         pass
============================  ==================  =========  ===========  ===========  =====

At ``72f0d68`` both ``main_weight`` runs miss all six words of gate 2, whose
samples start about 200 main edges after the reset has ended (in
``main_weight_edge`` word 0 is ``00033a850008b3e9`` against
``00026c6800047527``). The clk_main read counter stopped at the reset and
only the next pulse's start set it going again, so the lanes kept their last
sums for every later gate. At ``a6c4023`` ``main_weight_edge_blip`` misses
the same six words (word 0 is ``0009c749002ba1ee`` against
``00026979000617e2``), because the resume at the first main edge out of
``rst_main_n`` required ``rst_half_n`` high even on a middle edge.

Before the change, in ``half_start_middle`` the clk_half sequencer takes the start of B at main
edge 1408 while the clk_main sequencer saw ``rst_half_n`` low at 1407, so the
lanes run on the read counter left over from A and stop when it ends. B's
gate 0 happens to come out right because that counter was a multiple of 32
reads in, and gates 1 and 2 miss (first at main edge 2738). In
``main_start_middle`` the clk_main start is lost the same way under
``rst_main_n`` and every word of B misses. In both ``weight_middle`` runs
the weight write at edge 1408 never reaches the store, so words 3 and 4 of
every gate of C (beam 1) miss, while the correction write in the same place
is taken.

Known weaknesses of these runs:

- One reset length (12 main cycles, or to the end of the pulse for
  ``main_start``), one cut position, ``LANES = 1``, RTL only. A sweep of the
  lone ``rst_main_n`` over every sample of dwell A's last pulse (and its
  start), one to four main cycles long, in the ``main_weight_middle`` form
  and in the ``main_weight_edge_blip`` form, passed all 3080 runs on the
  current RTL. It ran on a copy of the bench outside the tree (cut at a
  sample index, without the writes inside the reset) and is not kept.
- The cut position is 24 samples into gate 1, so no run puts a gate
  boundary near either end of the window of gates that met ``rst_main_n``.
- A transfer in the half cycle in which a reset is asserted on its middle
  edge is not checked. The writes inside the reset start one half cycle
  later.

Results
-------

Measured by ``signoff run --only lock,design,bench,coverage,mutants -j 7`` on
25 December 2026, on the RTL of run 20 and the bench of commit ``69dd899``.
The bench of run 20 (commit ``0738e5a``) gave the same figures. All
12 runs pass at both levels. Without the three-cycle partition reset in
``reset_traffic`` the partition caught 16 of 20 control mutants, and its
survivor 111 (``rst_half_n`` stuck at 0 in the read resume, so that the reads
resume only at middle edges) is the fault that this reset finds.

==============  ==============  ==============  ==================  ================  ===========
Level           Lines           Branches        Mutants, all        Mutants, control  Survivors
==============  ==============  ==============  ==================  ================  ===========
``beam_part``   100% (301)      100% (146)      26 of 30            17 of 20          7
``lambro_dbf``  100% (521)      100% (221)      28 of 30            20 of 20          2
==============  ==============  ==============  ==================  ================  ===========

Every survivor is proved equivalent, which means that it cannot change an
output that *Lambro-DBF interface* defines, for any input that the
specification allows, with both partition resets from the top's sequencer.
``make mutants-prove`` runs the nine proofs (``tests/mutants/prove.py``) and
fails on any that is not proved.

=====================  ===================================  ============================  ============================================
Mutant                 Change                               Proof (``mutants-prove-``)    Why no output changes
=====================  ===================================  ============================  ============================================
``beam_part`` 1        read count bit 10 inverted at the    ``read_count``                the count as read differs in bit 10 only
                       register                                                           after even counts, and the read end compares
                                                                                          only odd ones
``beam_part`` 16       ``pulse_end`` not reset              ``pulse_end_reset``           differs only while ``rst_half_n`` is low,
                                                                                          and its one reader, the correction hold,
                                                                                          takes reset first
``beam_part`` 23       ``u_control.running`` stuck at 1     ``running_stuck``             the extra weight reads and sums after a
                                                                                          pulse are overwritten before any capture
``beam_part`` 98       ``running`` never cleared by the     ``running_condition``         as 23, from the first pulse after reset
                       read end
``beam_part`` 93       ``rst_half_n`` dropped from the      ``resume_half_reset``         with the top's resets the clk_half
                       read resume                                                        sequencer is idle at the first edge out
                                                                                          of reset, so neither copy resumes
``beam_part`` 18       clock of the gate of record word 4   ``record_word_clock``         the word loads half a cycle early, while
                       inverted                                                           no record is waiting
``beam_part`` 105      record word 0 loaded on every        ``record_word_every_pulse``   the extra loads come while no record is
                       pulse                                                              waiting, and the last pulse reloads it
``lambro_dbf`` 19      record word 2 of ``u_beam3`` loaded  ``record_word_every_step``    the last of the loads, at step 3, is the
                       on every step of beam 0                                            original one, made before the record is
                                                                                          ready
``lambro_dbf`` 11      correction store read enable of      ``correction_read_enable``    a queued write drains only while no gate is
                       ``u_beam0`` held high                                              corrected, so its word on the store output
                                                                                          is never used
=====================  ===================================  ============================  ============================================

The top-level mutants sit in one copy of the partition, and their proofs cover
the module, so every copy.

For each proof we write the change into a copy of the RTL, as sign-off
describes it, and flatten the module that holds it twice: from ``rtl/`` and
from the copy. A bench of our own (``tests/mutants/NAME.sv``) drives both
copies with the same inputs, and SymbiYosys proves by induction (yices) that
their outputs never differ and that every register outside the mutant's reach
holds the same value in both. Where the mutant makes a register differ for a
while, the bench states when it must agree again, and that statement is
proved with the rest. Both copies start from zeros, as sign-off's own proofs
do. The partition-level benches take their clocks and resets from the top's
sequencer (``dbf_clocks``), so every reset lasts at least eight main cycles,
as in the Reset section of the specification. The weight read benches also
assert that the clk_half sequencer is idle at the first main edge out of
``rst_main_n`` (``tests/mutants/reset_idle.vh``). That holds with the top's
sequencer, and the induction needs it stated, because it may start from a
state in which ``rst_main_n`` has been low for one cycle only.

Memories and multipliers are cut out of both copies. Because the copies write
a memory alike (which the bench also checks), a read of one address by both at
one edge gives both the same data, and any other read may give anything. A
product may take any value, but the same in both copies whenever its factors
are. Both cuts only add behaviour, so a proof with them also holds for the
real memories and multipliers. The kit's clock-gate cell is modelled as a
latch that is open while its clock is low (``tests/mutants/cells.v``).
For example, in ``correction_read_enable`` the
mutant's store passes a queued write through to its output. The bench lets
that word be anything, and the proof shows that no gate reads the output
before the next read replaces it.

The benches compare what the specification defines, and assume only what it
gives for the inputs:

- Inputs on clk_half come from registers of the top (Partition ports), so
  they change only at clk_half edges.
- No header and no configuration write reaches a partition inside a pulse,
  from its start through its last sample (Input beats, Configuration
  packets).
- ``rec_data`` counts only while ``rec_valid`` is high (Partition ports).
  The covariance benches compare the record outputs as the merge's
  registers sample them, at the rising edge of clk_half.
- ``pulse_end`` is compared while ``rst_half_n`` is high, because its only
  reader is the correction hold, which takes reset first.
- In the covariance benches, gates start at least 64 half cycles apart (the
  spacing of records in Partition ports; a gate lasts 128), and the merge
  empties a record within 54 half cycles. The merge reads the four partitions
  in turn, one word per clk_qtr cycle (Output records), so the last partition
  is empty 49 half cycles after its record is ready.

``make mutants-prove-bad`` shows that the proofs can fail. It replaces the
sequencer's resets with a free one that can cover a single clk_half edge. The
``pulse_end`` mutant then differs after a pulse, and a 300-step search finds
the difference at step 265 in about 30 seconds, and the ``read_count`` bench
finds the clk_half sequencer running at the first edge out of such a reset.
With the merge allowed 80
half cycles, ``record_word_every_pulse`` is no longer proved. Each bench was
also run once against a mutant that the bench kills (record word 0 loaded on
beam 1, lane accumulators restarted at stream 1, correction write halves
swapped), and each found the difference within 40 steps. Those runs used a
scratch copy of ``prove.py`` and are not kept.

The proofs have these limits. The merge's 54 half cycles and the spacing of
gates are taken from the specification and the merge's design, not proved on
the top. A start from zeros leaves out registers that no reset clears and no
input has yet loaded. If the RTL changes so that an edit no longer applies,
``prove.py`` stops and names the edit.

Known weaknesses
----------------

- The model has no timing. A reset is placed by the generator only where no
  correction write is queued and no record of a last pulse is in flight, so a
  reset during a last pulse (records partly sent, no status word) is not
  compared against the model.
- The correction queue holds its writes until the previous pulse's last gate
  has been corrected. A scratch copy of the RTL that starts this hold three
  half cycles late is caught by ``config_in_pulse``, one that starts it one
  half cycle late is not, so the hold's margin is about two half cycles.
- The input-to-accumulator latency (at most 10 half cycles) is measured on
  the RTL by ``make input-latency`` (``scripts/input_latency.py``). One beat
  with distinct samples follows a weight write and a header, every other
  beat is zero, and each of the eight beam accumulators is watched for the
  first sum that holds a sample's product. The later sample reaches its odd
  beam in 7.5 half cycles (15 main cycles), as the plan's table gives. The
  check fails on a copy of the RTL with three more broadcast stages (10.5
  half cycles, ``make input-latency-bad``), and it fails, rather than
  passes, when no sum is seen, a value is unknown or the beat is taken at
  the wrong edge. Only one beat position and one lane are measured. The
  bench runs twice, on the RTL as Icarus reads it and on the same RTL
  elaborated by yosys (``read_slang``) into plain Verilog, as the four-state
  run reads it; both must pass with the same verdict line. ``make
  input-latency-disagree`` gives the yosys form a copy with one more
  broadcast stage (8.5 half cycles) while Icarus reads the real RTL (7.5).
  Both pass the limit, and the run fails on their disagreement, as it must.
