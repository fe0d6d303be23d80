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

![Routed beam partition](runs/img/beam_part_final.png)

**Status: both levels are signed off.** The partition `beam_part` passed
its full `signoff run` in run 07 (SIGNOFF PASS) and the top `lambro_dbf`
passed its full run in run 08 (SIGNOFF PASS, 30 checks; its drc alone took
4 hours 16 minutes, nearly all in the kit's latch-up rules on one core).
`signoff/pending` is empty. The RTL is frozen with the outline in
`doc/plan.rst` (RTL freeze and outline): die 3,948.96 x 2,131.92 um
(8,418,867 um2, 1.85:1), four partitions of 963.36 x 1,893.78 um in a row
on the north edge, 25 um apart. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test.

The signed-off builds are run 07's: the partition repaired by commit
`880559e` at six threads, and the top built around it by flow `54cd6e7`
at eight (`runs/07-partition-signed-off-top-tree.rst`). A clean rebuild of
the partition from main at the Makefile's eight threads (run 08) first
lost 0.42 ns of functional setup in the shift stage's hold repair; the
shift stage now keeps that repair off nets with under 1.0 ns of functional
setup slack (`flow/guard.tcl`), and the rebuilt partition passes its full
`signoff run` (setup +0.177 ns, hold +0.086 ns). A top rebuilt around it
passes every check of its run but drc, which was not run (setup +1.058 ns,
hold +0.079 ns), and every own check passes on the rebuilt pair; that pair
is not yet the pair of record. Every own check passes on the pair of
record too, flat timing across the hierarchy and the flat insertion delay
and skew included (run 07). The figures below name the run that made them; runs are listed
in `runs/runs.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at most 64 main cycles per snapshot | 64 | bench `workload`, commit `bd674b2` |
| Input beat to beam accumulator | at most 10 half cycles | 7.5 (RTL simulation, as Icarus reads it and as yosys elaborates it, `make input-latency`) | commit `d32a775` |
| Outline | about 2:1, partitions 25 um apart | 3948.96 x 2131.92 um (1.85:1), 25 um | run 04 |
| Partition utilization | 54 to 58% final | 57.3% | run 07 |
| Setup and hold, partition | met at every corner, both modes | sign-off: setup +0.176 ns, hold +0.091 ns (func and shift) | run 07 |
| Top electrical limits | none over | none over; clock-pin slew within 150 ps at the typical corner | run 07 |
| Partition electrical limits | none over | none over (19 of 19 items) | run 07 |
| Setup and hold, top, views | met at every corner | sign-off: setup +0.805 ns, hold +0.078 ns (func and shift) | runs 07 and 08 |
| Sign-off verdict | SIGNOFF PASS at each level | partition PASS (run 07; rebuilt partition PASS, run 08), top PASS | runs 07 and 08 |
| Flat timing across levels | met at every corner | func setup +0.428 ns slow, hold +0.002 ns fast; shift hold +0.078 ns fast | run 07 |
| Insertion delay | at most 5.1 ns per functional clock | flat 4.920 ns (clk_main), 4.746 ns (clk_half), 4.669 ns (clk_qtr), slow | run 07 |
| Skew | at most 0.8 ns | flat 0.574 ns (clk_main), 0.713 ns (clk_half), 0.501 ns (clk_qtr); crossings at most 0.537 ns | run 07 |
| Partition clock pins | at most 0.15 ns apart | 0.097 ns | run 07 |
| Hold buffers | under 10% of cell area | partition 2.36%, top 3.29% | run 07 |
| Static IR drop | 1.5% per level | passes at both levels | run 07 |
| Coverage | 90% of lines and branches | 100%, 100% at both levels | commit `bd674b2` |
| Mutants | 26 of 30, 14 of 20 in control logic | top 28/30 and 20/20, partition 26/30 and 18/20 | commit `bd674b2` |
| Partition cells | planned 18,000 | 40,335 routed (35,251 after synthesis with scan), LANES = 1 | runs 01 and 07 |

The partition is larger than planned at any lane count, and one lane (eight
beams per chip) was chosen as the nearest (run 01).

Open:

- The signed-off pair is run 07's. The pair that main's flow rebuilds
  (run 08) has the partition signed off and passes every own check, but
  the top's drc and a full run of the top were not run, nor has
  `make signoff` been run whole from a clean checkout. Its partition clock
  pins are 0.149 ns apart against 0.15.
- Flat hold at the fast corner has +0.002 ns on `scan_out[0]` in
  functional mode on the pair of record (a scan output against its 20%
  budget); +0.032 ns on the rebuilt pair.
- The flow's stages read the kit's Liberty files (standard cells 0.1.4),
  while sign-off reads the platform's copies (0.1.3); the flow's slack
  figures are a little pessimistic against sign-off's.
- The stricter antenna deck of sign-off's closing notes was run once by
  hand on the top GDS (run 07): one net in `u_beam0` at a ratio of 202.5
  against 200, within the 220 those notes let stand; not a make target.

## Using it

The project needs the machine's installed tools: `signoff` (the sign-off
command; only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, and the IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, bench, coverage and mutants at both levels, four-state run, partition flow through placement, early constraint checks, floorplan check |
| `make final-beam_part` | partition from RTL to GDS (`build/beam_part/`); stages are `synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco` (repair in functional mode, then hold in scan shift), `final` |
| `make views-beam_part` | the partition's LEF and Liberty views, one corner a session |
| `make final-lambro_dbf` | top level to GDS around the partition's views |
| `make signoff` | both levels to GDS, both `signoff run`s and every own check (flat timing and clocks, utilization, hold-buffer area, scan shift, four-state, input latency), with a report per step in `build/checks/` |
| `make fourstate` | four-state Icarus start-up run of the RTL |
| `make scan-shift` | shift through every chain of the final netlists |
| `make input-latency` | input beat to beam accumulator, measured on the RTL in Icarus, as read by Icarus and as elaborated by yosys |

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
| `doc/` | plan, interface specification, design review |
| `runs/` | run table and records |
