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

![Release 2.2's top with its four partitions and 16 spare-cell groups (red, with their 225 um reach in blue), from run 20's final GDS (scripts/spare_map.py)](runs/img/lambro_dbf_20_spares.png)

**Status.** Release 2.2 is the signed-off release. It is release 2.1
with one more RTL fix at its cause: a `rst_half_n` that is low only on
the middle edge after a lone `rst_main_n` stopped a partition's weight
reads for the rest of the pulse (design review R2-30). Its floorplan stage
now holds the frozen outline (R2-31), and its repair stage has the placer
read the rows again before placing fillers (R2-32). Run 20 built it with
`make signoff` from a clean clone of main (section Release 2.2): both
levels printed SIGNOFF PASS and every own check of `make signoff` passed.
`make release` (SIGNOFF PASS at both levels) and `make handoff` passed
on that build at commit `47f3370`, which adds only run 20's records.
Release 2.1 is its predecessor and is rebuilt from commit `a6c4023`
(section Release 2.1).

`signoff` is the sign-off tool this project needs, and only its SIGNOFF
PASS counts as signed off. The RTL is frozen with the outline in
*Lambro-DBF plan* (RTL freeze and outline): die 3,948.96 x 2,131.92 um
(8,418,867 um2, 1.85:1), four partitions of 963.36 x 1,893.78 um in a row
on the north edge, 25 um apart. After the freeze, an RTL change needs a
reason from a report, a review finding or a failing test. The changes
since are listed in the plan's table: each reset alone at the
partition's pins, ECO 1's change request, which release 2.0 takes
into the base RTL, release 2.1's two fixes (design review R2-26 and
R2-27) and release 2.2's (R2-30). Runs are listed in `runs/runs.rst`.

## Targets and results

Every figure is from run 20, release 2.2, built by `make signoff` from a
clean clone of main whose last call ran at commit `f49c3ca` (run 20's
record). Sign-off figures are those of its record runs (`runs/signoff.csv`,
`runs/reports/20/*_signoff.txt`), and flat figures those of its own checks
(`runs/reports/20/`).

| Target | Limit | Release 2.2 (run 20) |
|---|---|---|
| Throughput | at most 64 main cycles per snapshot | 64 (bench `workload`, sign-off of both levels) |
| Input beat to beam accumulator | at most 10 half cycles | 7.5 (`make input-latency`, Icarus and yosys forms) |
| Outline | frozen, about 2:1 | 3,948.96 x 2,131.92 um (1.85:1), partition 963.36 x 1,893.78 um; goal `die_area_um2` met at both levels |
| Partition utilization | 54 to 58% final | 57.67%, spares included |
| Setup and hold, partition | met at every corner, both modes | setup +0.202 ns (func, slow), hold +0.042 ns (fast) |
| Setup and hold, top with the partition's views | met at every corner, both modes | setup +0.984 ns (func, slow), hold +0.084 ns (fast) |
| Electrical limits | none over | none over at either level (19 of 19 items each) |
| Flat timing across levels | met at every corner, both modes | func setup +0.282 ns (slow), hold +0.042 ns (fast) in func and shift |
| Insertion delay | at most 5.1 ns per functional clock | flat 3.771, 3.896, 3.777 ns (clk_main, clk_half, clk_qtr), slow |
| Skew | at most 0.8 ns, crossings included; 0.65 ns inside a partition | flat 0.226, 0.354, 0.155 ns, at most 0.300 ns inside a partition; crossing registers at most 0.260 ns (slow) and 0.180 ns (fast) |
| Partition clock pins | at most 0.15 ns apart | 0.113 ns (flat, slow) |
| Hold buffers | under 10% of cell area | partition 1.66%, top 2.54%, block 1.75% |
| Static IR drop | 1.5% per level | partition 0.068%, top 0.103% |
| DRC, LVS | clean | clean at both levels (sign-off) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (partition: 301 lines, 146 branches; top: 521, 221) |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 26/30 and 17/20, top 28/30 and 20/20; the surviving mutants are proved equivalent (`make mutants-prove`) |
| Partition cells | planned 18,000 | synthesis 33,676, LANES = 1 |
| Strict antenna deck (own check) | ratio at most 200, 220 may stand | 0 markers on the top's GDS, partitions merged (`make antenna-strict`) |

The partition is larger than planned at any lane count. One lane (eight
beams per chip) was chosen as the nearest (run 01).

## Release 2.2

| Item | Value |
|---|---|
| Version | 2.2: release 2.1 with the weight read resume judging `rst_half_n` only at clk_half edges; a respin of both levels |
| Build | run 20, `make signoff` of a clean clone of main, its last call at commit `f49c3ca`; record `runs/20-release-2.2.rst` |
| Sign-off | record runs SIGNOFF PASS for `beam_part` (29 checks) and `lambro_dbf` (30), figures in `runs/signoff.csv` (commit `47f3370`); release runs (`make release`) SIGNOFF PASS for `beam_part` (30 checks) and `lambro_dbf` (31) at `47f3370`, `runs/reports/20/*_release.txt` |
| Hand-off | `make handoff` on run 20's build at `47f3370`: 31 files with a manifest naming release 2.2; readback, timing and the top's LEF pins against release 1.2's all passed |
| Integration notes | `doc/integration.rst` (figures of release 2.1 except its Release 2.2 section) |
| Open | the items below; none is a sign-off item, and `signoff/pending` is empty |

| Change | Where |
|---|---|
| The weight reads resume after a lone `rst_main_n` also when `rst_half_n` is low on the middle edge after it, which the clk_half domain never samples (R2-30); `make reset-alone` run `main_weight_edge_blip` and damaged copy `resume_middle`; `reset_traffic` also cuts the partition resets for three cycles, so the reads resume at a clk_half edge too | `rtl/bp_control.sv`, `tests/reset/`, `tests/cases/`, *Lambro-DBF interface* (Partition ports) |
| Proof `resume_half_reset` for the new survivor, and the weight read benches state the sequencer's idle state out of reset | `tests/mutants/` |
| The floorplan stage takes the frozen outline and stops if the regions no longer fit it (R2-31); `make outline-bad` | `flow/floorplan.py`, `flow/*.mk` |
| The repair stage has the placer read the rows again before placing fillers (R2-32) | `flow/eco.py` |

| Figure | Release 2.1 (run 19) | Release 2.2 (run 20) |
|---|---|---|
| Top setup, func, slow / hold, fast | +1.127 / +0.081 ns | +0.984 / +0.084 ns |
| Partition setup, func, slow / hold, fast | +0.171 / +0.080 ns | +0.202 / +0.042 ns |
| Flat setup, slow / hold, fast (func, shift) | +0.171 / +0.080, +0.053 ns | +0.282 / +0.042, +0.042 ns |
| Flat insertion, slow (clk_main, clk_half, clk_qtr) | 3.633, 3.750, 3.745 ns | 3.771, 3.896, 3.777 ns |
| Flat skew, slow | 0.214, 0.355, 0.232 ns | 0.226, 0.354, 0.155 ns |
| Crossing registers, slow / fast | 0.291 / 0.235 ns | 0.260 / 0.180 ns |
| Partition clock pins apart | 0.060 ns | 0.113 ns |
| Clock network power, partition / top | 4.92 / 3.71 mW | 5.12 / 3.69 mW |
| Power, workload, typical | 91.01 mW | 91.89 mW |
| Hold buffers, partition / top | 1.41% / 2.62% | 1.66% / 2.54% |
| Utilization, partition | 57.45% | 57.67% |
| Spare flops with a hookup, partition / top | 23 of 23, 14 of 14 | 23 of 23, 14 of 14 |

Open items of release 2.2:

- The clock points' arrival after the final extraction is not timed
  (R2-16). At the tree stage they come at most 0.259 ns after their
  domain's mean in the partition and 0.270 ns after it at the top. They
  cost about 0.2 mW of clock power per level (R2-17). The other findings
  of the clock-point review are R2-18 to R2-24.
- The partition's own sign-off still drives its clock pins with an
  `sg13g2_buf_8`, since sign-off wants a driving cell on every port; only
  its views take the top's measured edge (R2-10).
- The route stage times clocks with the platform's wire values (R2-9).
  The trunk's pin reach is still decided per branch, and the tree stage
  stops where that would leave partition pins at unequal depth (R2-12).
- The top's second repair round falls back to the placement estimate for
  its `repair_design` where a net's global route no longer reaches its
  pins (RSZ-0074).
- A top input that drives a partition pin gets its diode where
  legalization puts it, not at the pin.
- `make spare-hookup-bad` and `make pin-edge-bad` need a built pair, so
  `make ci` does not run them; each failed as it must on run 18's build.
- The window of gates that met a lone `rst_main_n` is checked in the tree
  only with a cut in the middle of gate 1. Sweeps of the cut over every
  sample of a pulse, with and without the `rst_half_n` blip of R2-30, were
  run outside the tree (run 20's record) and are not kept.
- The partition's hold margin is +0.042 ns (release 2.1: +0.080 ns). Its
  repair stage stops after one round when nothing misses.
- Since release 2.2, bench run `dwell_limits` also closes a 16-pulse dwell
  whose 16th header has the last bit, with status bit 16 clear (commit
  `69dd899`, `doc/verification.rst`, section Runs). On the RTL it passes at both
  levels, with coverage and mutants unchanged. Run 20's sign-off and the
  release runs used the bench without it, so it has not run on the
  netlists.
- The route stage places fillers after moving diodes in the database as
  the repair stage did before R2-32; its own placement check before the
  fillers would stop it, but it has no held placement pass.
- Twin code paths: `flow/report.tcl` excuses spare flops by name while
  `scripts/flat_link.tcl` also asks for a tie driver; `read_kept_parasitics`
  writes a second scaled SPEF per corner; `flow/place.py` keeps its own
  distance and stray adoption beside `flow/stray.py`; the route stage's
  antenna gate round repeats the diode rounds' tool sequence; the repair
  stage's held placement pass before its fillers repeats the hold loop of
  `legalize_alone` in `flow/session.py`, and belongs at the end of
  `place_beside`, whose database moves leave the placer's rows stale, so
  that the route stage gets it too (a change there reruns every stage);
  `tests/clocks/clock_points.py` parses latencies as `flow/measure.py` does.

## Release 2.1

| Item | Value |
|---|---|
| Version | 2.1: release 2.0 with two RTL fixes (R2-26, R2-27), usable spare flops and the views' pin edge |
| Build | run 19, `make signoff` of a clean clone of main, its last call at commit `3153727`; record `runs/19-release-2.1.rst` |
| Sign-off | record runs SIGNOFF PASS (29 and 30 checks); release runs SIGNOFF PASS (30 and 31) at `9a2879e`, `runs/reports/19/*_release.txt` |
| Hand-off | `make handoff` on run 19's build at `9a2879e`: 31 files, manifest naming release 2.1, the top's 148 LEF pins equal to release 1.2's |
| Open at its release | a `rst_half_n` low only on the middle edge after a lone `rst_main_n` stopped a partition's weight reads (R2-30), fixed in release 2.2 |
| Rebuild | `make signoff` from a clean clone of `a6c4023`, whose RTL and flow are those of `3153727`, then `make release` and `make handoff` there |

## Release 2.0

| Item | Value |
|---|---|
| Version | 2.0: a respin of the base layers that took ECO 1's abandoned-dwell count into the RTL, carried spare cells at both levels and balanced the clocks by the trees |
| Build | run 17, one `make signoff` of a clean clone at commit `f7c7063`; record `runs/17-release-2.0.rst` |
| Sign-off | record runs SIGNOFF PASS for `beam_part` (29 checks) and `lambro_dbf` (30), figures committed at `3d330d1`; release runs SIGNOFF PASS at both levels, `runs/reports/17/*_release.txt` |
| Hand-off | `make handoff` on run 17's build at `3d330d1`: 31 files, manifest naming release 2.0, the top's 148 LEF pins equal to release 1.2's |
| Open at its release | `make spare-hookup` fails: 7 of the partition's 24 spare flops and 9 of the top's 16 cannot be hooked up for a metal-only change (R2-6); the views assume an ideal edge at the partition's clock pins (R2-10); both are fixed in release 2.1 |
| Rebuild | `make signoff` from a clean clone of `f7c7063` (1 h 46 min at eight threads), then `make release` and `make handoff` there at `3d330d1` |

The design review of release 2.0's clock and spare-cell changes is in
`doc/design_review.rst` (R2-1 to R2-15), of release 2.1's (R2-16 to
R2-29), and of release 2.2's (R2-30 to R2-32).

## Release 1.2

| Item | Value |
|---|---|
| Version | 1.2: release 1.1's partition, and release 1.1's top with ECO 1 |
| Build | run 14, one `make signoff` of a clean clone at commit `6509df7`; record `runs/14-release-1.2.rst` |
| Sign-off | record runs SIGNOFF PASS for `beam_part` (29 checks), `lambro_dbf` (30) and `lambro_dbf_eco` (31), figures in `runs/signoff.csv` written back unchanged; release runs (`make release`, `make release-eco`) SIGNOFF PASS for all three (30, 31 and 32 checks), `runs/reports/14/*_release.txt` and `runs/reports/14/eco/` |
| Hand-off | `make handoff-eco` on run 14's build at `13ea7e7`: release 1.2's views in `build/handoff-eco/` (31 files, the same set as release 1.1's, manifest naming ECO 1), read back in OpenROAD and KLayout; the 16 partition views equal release 1.1's (`make handoff`, same build) by checksum, and the 148 top LEF pins are unchanged |
| Integration notes | `doc/integration.rst` (section ECO 1) |
| Open at its release | ECO 1's hold repair put a 0.9 ns delay cell on the shared `rst_half_n` fan-out (top setup +0.980 to +0.690 ns); its routing rewired 121 existing nets, 12 of them clock nets; its changed registers were found by structure and its cones kept 38 `sg13g2_buf_1`; the clocks were balanced by delay chains. Release 2.0 builds the count into the base and removes the chains. |
| Rebuild | `make signoff` from a clean clone of `6509df7` (149 minutes at eight threads) builds release 1.1's pair and ECO 1 on its top; then `make release`, `make release-eco`, `make handoff` and `make handoff-eco` there |

## ECO 1

Figures are from run 14. ECO 1 was first built and signed off in run 13
(`runs/13-eco1.rst`) with the same netlist. Timing is sign-off's, in
functional mode.

| Item | Release 1.1 top | ECO 1 top (release 1.2) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (`signoff/lambro_dbf_eco.toml`, record run) |
| Setup, slow | +0.980 ns | +0.690 ns (`rst_half_n` to `ser_coef_write`) |
| Hold, fast | +0.084 ns (both modes) | +0.084 ns (both modes) |
| Cells (macros and filler aside) | 15,098 | 15,238 |
| Cell area | 265,280 um2 | 267,183 um2 |
| `[frozen]` | | ports, pins, pin order, outline, placement and clock tree kept; 14 removed cells and 12 new clock sinks named under `except` |
| Flat timing and clocks | setup +0.280 ns, hold +0.078 ns | setup +0.256 ns, hold +0.080 ns; insertion at most 4.694 ns, skew at most 0.496 ns, crossings 0.389 ns |
| `cells_added`, goal at most 240 | | 152 |
| `cells_moved`, goal 0 | | 0 (and `cells_resized` 0) |
| `nets_rerouted`, goal at most 480 | | 324 |
| Scan chain 2 (clk_qtr) | 381 flops | 393 flops; `make scan-shift-eco` passes |

The ECO adds 12 registers (the count and its two snapshot copies), 106
gates (a tie cell among them) and a diode. It removes the 12 gates and 2
wire buffers of the old cones of `out_data[23:20]`. Repair adds 15 hold
delay cells, 19 buffers and a diode.

## Release 1.1

| Item | Value |
|---|---|
| Version | 1.1 (1.0 was run 10's pair); the base of release 1.2 |
| Pair | run 12, built by one `make signoff` of a clean clone at commit `3d8e754`; record `runs/12-rebuild.rst`; rebuilt with the same record figures in runs 13 and 14 |
| Sign-off | record runs SIGNOFF PASS at both levels (figures in `runs/signoff.csv`, as committed for run 11 in `d559b4b` and `8354baa` and written unchanged by runs 12 to 14); release runs (`make release`) SIGNOFF PASS at both levels, `runs/reports/12/*_release.txt` |
| Hand-off | `make handoff` on run 12's pair (views made at `3d8e754`): merged top GDS and partition GDS, partition LEF and Liberty at slow, typical and fast, top LEF, logic and power netlists and SPEF of both levels at each corner, resolved SDC for `func` and `shift` per level and corner, the crossing-skew and hold-buffer reports (`runs/reports/12/`), `MANIFEST.txt` (31 files); read back in OpenROAD and KLayout, and the written SDC time the final netlists as the source constraints do |

The hand-off views are built, not committed. `make handoff` on a build
folder of `make signoff` rebuilds them. Release 1.2 is rebuilt by `make
signoff` from a clean clone of its commit `6509df7` (149 minutes at
eight threads), which builds release 1.1's pair and ECO 1 on its top, then
`make release`, `make release-eco`, `make handoff` and `make handoff-eco`
there; run 14's record (`runs/14-release-1.2.rst`) gives what that run
printed. The ECO 1 flow (`flow/functional_eco.py`, `eco/`, `make eco-src`,
`make eco-final`) is kept at that commit.

## Using it

The project needs the machine's installed tools: `signoff` (the sign-off
command; only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, and the IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: the floorplan's wrong-outline cases, the partition bench's copy of the top checked against the top and its bad case, model checks, bench, coverage and mutants at both levels, equivalence proofs of the surviving mutants, four-state run, input latency, each partition reset alone, the strict antenna check's bad case, partition flow through placement, early constraint checks, floorplan check and its bad cases (spare cells in a chain, on a clock, with a floating input), the spare reach table and its bad case |
| `make final-beam_part` | partition from RTL to GDS (`build/beam_part/`); stages are `synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco` (repair in functional mode, then hold in scan shift), `final` |
| `make views-beam_part` | the partition's LEF and Liberty views, one corner a session |
| `make final-lambro_dbf` | top level to GDS around the partition's views |
| `make signoff` | both levels to GDS, both `signoff run`s (with `--record`) and every own check, two steps at a time; each step passes once for the content of its inputs, so a second call on the same build folder resumes; logs and `timeline.txt` in `build/checks/` |
| `make release` | both levels' `signoff run --release` side by side (`build/signoff-release/`), after the figures of `make signoff` are committed in `runs/signoff.csv` |
| `make handoff` | views for chip integration from the signed-off pair into `build/handoff/`, read back and checked (`doc/integration.rst`), the top's LEF pins compared with release 1.2's (`runs/reports/14/eco/lambro_dbf_pins.lef`) |
| `make clock-skew-flat`, `make clock-skew-flat-beam_part` | flat insertion, skew (0.8 ns, and 0.65 ns inside a partition), crossings and partition pins, of the pair and of the partition alone (steps of `make signoff`) |
| `make spare-reach` | the plan's spare reach table rebuilt from the slow Liberty, and the o21ai case timed in OpenSTA; fails when a row is more than 5 um off |
| `make spare-hookup` | for each spare flop of both final levels, a clock leaf or clock point with a free slot, a reset, a chain neighbour and a scan enable within reach (a step of `make signoff`); fails on release 2.0, passes on run 19 |
| `make pin-edge` | the edge at each partition clock pin of the final top at each corner, against the edge the partition's views take (a step of `make signoff`) |
| `make clock-means` | mean clock arrival at the block's registers at each corner, flat (`runs/reports/RUN/clock_means.txt`) |
| `make clock-cells` | the cells on every clock path of both levels, by type and by balance role; fails on a delay cell (report in `runs/reports/RUN/`) |
| `make crossing-skew`, `make hold-buffer-report` | the two hand-off reports, written to `runs/reports/RUN/` |
| `make antenna-strict` | the stricter copy of the kit's antenna deck (sign-off's closing notes) on the top's GDS, partitions merged; report in `runs/reports/RUN/` |
| `make reset-alone` | each partition reset alone in mid-traffic, at the partition's pins, with only the gates that met a lone `rst_main_n` exempted |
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
