# Lambro-DBF

Lambro-DBF is the polarimetric digital beamformer of one antenna face of a
short-range phased-array weather radar, in IHP SG13G2 at 115 MHz. It takes
32 complex streams (16 dual-polarized subarrays, 12-bit I/Q) from the
downconverter, equalizes them, forms eight horizontal and vertical beam
pairs (two per partition), averages four snapshots per range gate, corrects each beam's
polarization and returns per-gate covariance sums (|H|^2, |V|^2, HV* and the
lag-1 product of H) over a dwell to the moment processor. The top level
`lambro_dbf` holds the input, equalizer, broadcast, output merge and clock
generation, and four copies of one hardened partition `beam_part`, each with
four SRAM macros.

![Run 09 top with its four partitions, from the merged GDS (scripts/top_picture.py)](runs/img/lambro_dbf_09.png)

**Status.** The pair of record is still run 07's, on which both levels
printed SIGNOFF PASS (partition in run 07, top in run 08). Run 09 is the
release build: one `make signoff` from a clean clone of main, at the
Makefile's eight threads, which builds both levels, runs both `signoff
run`s and every own check. It built the partition, ran the
partition's sign-off run, built the top and ran the top's sign-off run
(13:49 to 18:45, with one stop to mend the ECO stage). The partition's run
failed on one capacitance pin (pending below), and the top's run passed
every check of its own, drc included (36 minutes), and failed only
`levels`, which needs the partition's run to pass; run 09 is therefore not
signed off. Its timeline and
figures are in `runs/09-release-make-signoff.rst`, and a second call of
`make signoff` on the same build folder resumes where it stopped.

`signoff` is the sign-off tool this project needs, and only its SIGNOFF
PASS counts as signed off. The RTL is frozen with the outline in
`doc/plan.rst` (RTL freeze and outline): die 3,948.96 x 2,131.92 um
(8,418,867 um2, 1.85:1), four partitions of 963.36 x 1,893.78 um in a row
on the north edge, 25 um apart. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test; the one change
since (each reset alone at the partition's pins) is listed there. The
figures below name the run that made them; runs are listed in
`runs/runs.rst`.

## Targets and results

The pair of record is run 07's partition and top (runs 07 and 08); run 09
is the release build from one `make signoff` of a clean clone at commit
`f2d2cc2` (flow as of `9f729b1`), not signed off (below).

| Target | Limit | Pair of record (runs 07, 08) | Run 09 |
|---|---|---|---|
| Throughput | at most 64 main cycles per snapshot | 64 (bench `workload`, commit `bd674b2`) | 64 (partition sign-off) |
| Input beat to beam accumulator | at most 10 half cycles | 7.5 (commit `d32a775`) | 7.5 (`make input-latency`, Icarus and yosys forms) |
| Outline | frozen, about 2:1 | 3,948.96 x 2,131.92 um (1.85:1), partitions 25 um apart | same (goal `die_area_um2` at both levels) |
| Partition utilization | 54 to 58% final | 57.3% | 57.35% |
| Setup and hold, partition | met at every corner, both modes | sign-off: setup +0.176 ns, hold +0.091 ns | sign-off: setup +0.239 ns, hold +0.072 ns (func and shift); drc, lvs and IR pass |
| Partition electrical limits | none over | none over (19 of 19) | one pin over: `A_DOUT[34]` of the correction SRAM, 64.79 fF against 64 (pending) |
| Setup and hold, top, views | met at every corner | sign-off: setup +0.805 ns, hold +0.078 ns | sign-off: setup +1.028 ns, hold +0.081 ns (func and shift) |
| Top electrical limits | none over | none over | none over (19 of 19) |
| Sign-off verdict | SIGNOFF PASS at each level | partition PASS (run 07), top PASS (run 08) | partition FAIL (electrical, pending row); top FAIL on `levels` only (the partition's run) |
| Flat timing across levels | met at every corner | func setup +0.428 ns slow, hold +0.002 ns fast; shift hold +0.078 ns fast | func setup +0.271 ns slow; **func hold -0.010 ns fast at `scan_out[0]`** (miss); shift hold +0.080 ns fast (checks run by hand on run 09's pair) |
| Insertion delay | at most 5.1 ns per functional clock | flat 4.920, 4.746, 4.669 ns (clk_main, clk_half, clk_qtr), slow | flat 4.732, 4.474, 4.388 ns, slow |
| Skew | at most 0.8 ns, crossings included | flat 0.574, 0.713, 0.501 ns; crossings at most 0.537 ns | flat 0.509, 0.523, 0.399 ns; crossings at most 0.571 ns (slow) and 0.291 ns (fast) |
| Partition clock pins | at most 0.15 ns apart | 0.097 ns | 0.071 ns (flat, slow) |
| Hold buffers | under 10% of cell area | partition 2.36%, top 3.29% | partition 2.33%, top 3.16% |
| Static IR drop | 1.5% per level | passes at both levels | partition passes |
| Coverage | 90% of lines and branches | 100%, 100% at both levels (commit `bd674b2`) | 100%, 100% at both levels (commit `7cc7810`) |
| Mutants | 26 of 30, 14 of 20 in control logic | top 28/30 and 20/20, partition 26/30 and 18/20 | same, and all eight survivors proved equivalent (`make mutants-prove`) |
| Partition cells | planned 18,000 | 40,335 routed, LANES = 1 | 40,371 routed |

The partition is larger than planned at any lane count, and one lane (eight
beams per chip) was chosen as the nearest (run 01).

Closed since run 08:

- Each partition reset alone is tested at the partition's pins (`make
  reset-alone`); four of ten runs failed, and the RTL change that mends
  them is recorded under the freeze (design review S5).
- The flow reads the same standard-cell views as sign-off.
- Clock delay in the partition is made of buffers; the top's trunks have
  equal stages, and the partitions' clock pins are 0.071 ns apart flat
  (0.149 ns in run 08's rebuilt pair).
- The latch-up rules' time on the top: cause found in our filler, and the
  top now fills widest first (run 09 record).
- Every mutant survivor is proved equivalent; the input-latency forms are
  seen to fail on disagreement.
- `make signoff` runs steps side by side and resumes on the same build
  folder; `make handoff` and the two hand-off reports exist.

Open:

- The partition of run 09 misses one capacitance limit at sign-off
  (`signoff/pending`), which the flow's ECO does not see. Mending it means
  a new partition build, then the top, then both sign-off runs and the own
  checks: a new `make signoff` from a clean clone.
- The top of run 09 passes every check of its own sign-off run but
  `levels`, which follows the partition. Its flat functional hold at the
  fast corner is -0.010 ns at `scan_out[0]` (own check `flat-timing`, run
  by hand), although the top's ECO kept a 0.08 ns hold margin: through
  the partition's views the flow saw +0.126 ns of clk_main hold there, so
  views and flat timing differ by up to 0.14 ns at that port.
- Release 1.0 (`signoff run --release` at both levels, `make handoff` from
  the release pair, figures in `doc/integration.rst`) waits for that run.
- The detour buffers still leave 45 of the partition's port nets to the
  final stage to rename.
- The stricter antenna deck of sign-off's closing notes was run once by
  hand on the top GDS (run 07); not a make target.

## Using it

The project needs the machine's installed tools: `signoff` (the sign-off
command; only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, and the IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, bench, coverage and mutants at both levels, equivalence proofs of the surviving mutants, four-state run, input latency, each partition reset alone, the strict antenna check's bad case, partition flow through placement, early constraint checks, floorplan check |
| `make final-beam_part` | partition from RTL to GDS (`build/beam_part/`); stages are `synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco` (repair in functional mode, then hold in scan shift), `final` |
| `make views-beam_part` | the partition's LEF and Liberty views, one corner a session |
| `make final-lambro_dbf` | top level to GDS around the partition's views |
| `make signoff` | both levels to GDS, both `signoff run`s (with `--record`) and every own check, two steps at a time; each step passes once for the content of its inputs, so a second call on the same build folder resumes; logs and `timeline.txt` in `build/checks/` |
| `make release` | both levels' `signoff run --release` side by side (`build/signoff-release/`), after the figures of `make signoff` are committed in `runs/signoff.csv` |
| `make handoff` | views for chip integration from the signed-off pair into `build/handoff/`, read back and checked (`doc/integration.rst`) |
| `make crossing-skew`, `make hold-buffer-report` | the two hand-off reports, written to `runs/reports/RUN/` |
| `make antenna-strict` | the stricter copy of the kit's antenna deck (sign-off's closing notes) on the top's GDS, partitions merged; report in `runs/reports/RUN/` |
| `make reset-alone` | each partition reset alone in mid-traffic, at the partition's pins |
| `make mutants-prove` | equivalence proofs of the mutants that sign-off leaves alive |
| `make fourstate` | four-state Icarus start-up run of the RTL |
| `make scan-shift` | shift through every chain of the final netlists |
| `make input-latency` | input beat to beam accumulator, measured on the RTL in Icarus, as read by Icarus and as elaborated by yosys |

Each own check has a `-bad` twin that must fail on a damaged input.

`build/` holds every built file and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | testbench, bench cases and their generator, four-state bench |
| `model/` | bit-exact reference model |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | OpenROAD and Yosys stages |
| `scripts/` | own checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | plan, interface specification, design review, verification, integration notes |
| `runs/` | run table and records |
