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

![Release 2.0's top with its four partitions and 16 spare-cell groups (red, with their 225 um reach in blue), from run 17's final GDS (scripts/spare_map.py)](runs/img/lambro_dbf_17_spares.png)

**Status.** Release 2.0 is the signed-off release. It is a respin of the
base layers that takes ECO 1's abandoned-dwell count into the RTL, carries
spare cells at both levels for metal-only changes, balances the clocks by
the trees instead of delay chains, and fixes at their cause the flow
weaknesses that were frozen with release 1.1. Run 17 built it from a clean
clone of commit `f7c7063` with one `make signoff` (1 h 46 min at eight
threads), and both levels printed SIGNOFF PASS with every own check of
`make signoff` passing; `make release` and `make handoff` passed on that
build (section Release 2.0). On that build `make spare-hookup` fails:
fewer spare flops can be clocked than the plan's sizing assumed. Release
1.2 is its predecessor and is rebuilt from commit `6509df7` (section
Release 1.2).

Release 2.1, which fixes that and gives the partition's views the top's
clock-pin edge, is not yet signed off. Run 18 (`runs/18-release-2.1.rst`)
built it with `make signoff`: the partition signed off, every own check
that ran passed, `make spare-hookup` found all 23 of each partition's and
all 14 of the top's spare flops hooked up, and `make pin-edge` passed, but
the top's sign-off failed on one clock buffer driving ten loads against
eight (design review R2-25). The fix is on main and has not been built
through sign-off, so the flat checks, `make release` and `make handoff`
of release 2.1 have not run (open items).

`signoff` is the sign-off tool this project needs, and only its SIGNOFF
PASS counts as signed off. The RTL is frozen with the outline in
`doc/plan.rst` (RTL freeze and outline): die 3,948.96 x 2,131.92 um
(8,418,867 um2, 1.85:1), four partitions of 963.36 x 1,893.78 um in a row
on the north edge, 25 um apart. After the freeze, an RTL change needs a
reason from a report, a review finding or a failing test. The changes
since are listed in the plan's table: each reset alone at the
partition's pins, and ECO 1's change request, which release 2.0 takes
into the base RTL. Runs are listed in `runs/runs.rst`.

## Targets and results

Every figure is from run 17, release 2.0, built at commit `f7c7063` by one
`make signoff` from a clean clone. Sign-off figures are those of its record
runs (`runs/signoff.csv`, `runs/reports/17/*_signoff.txt`), and flat
figures those of its own checks (`runs/reports/17/`).

| Target | Limit | Release 2.0 (run 17) |
|---|---|---|
| Throughput | at most 64 main cycles per snapshot | 64 (bench `workload`, sign-off of both levels) |
| Input beat to beam accumulator | at most 10 half cycles | 7.5 (`make input-latency`, Icarus and yosys forms) |
| Outline | frozen, about 2:1 | 3,948.96 x 2,131.92 um (1.85:1); goal `die_area_um2` met at both levels; every top pin and its order as in release 1.2 (`make handoff`, check `pins`) |
| Partition utilization | 54 to 58% final | 57.38%, spares included |
| Setup and hold, partition | met at every corner, both modes | setup +0.159 ns (func, slow), hold +0.068 ns (fast) |
| Setup and hold, top with the partition's views | met at every corner, both modes | setup +0.868 ns (func, slow), hold +0.081 ns (fast) |
| Electrical limits | none over | none over at either level (19 of 19 items each); worst SRAM output 61.07 fF against 64 |
| Flat timing across levels | met at every corner, both modes | func setup +0.159 ns (slow), hold +0.068 ns (fast) in func and in shift |
| Insertion delay | at most 5.1 ns per functional clock | flat 3.744, 3.757, 3.602 ns (clk_main, clk_half, clk_qtr), slow |
| Skew | at most 0.8 ns, crossings included; 0.65 ns inside a partition | flat 0.288, 0.327, 0.201 ns, at most 0.313 ns inside a partition; crossing registers at most 0.313 ns (slow) and 0.149 ns (fast) |
| Partition clock pins | at most 0.15 ns apart | 0.100 ns (flat, slow) |
| Hold buffers | under 10% of cell area | partition 1.52%, top 2.77%, block 1.66% |
| Static IR drop | 1.5% per level | partition 0.066%, top 0.107% |
| DRC, LVS | clean | clean at both levels (sign-off) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels (top: 515 lines, 220 branches) |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 26/30 and 18/20, top 28/30 and 20/20; the surviving mutants are proved equivalent (`make mutants-prove`) |
| Partition cells | planned 18,000 | 40,499 placed (macros and filler aside), LANES = 1 |
| Strict antenna deck (own check) | ratio at most 200, 220 may stand | 0 markers on the top's GDS, partitions merged (`make antenna-strict`) |

The partition is larger than planned at any lane count. One lane (eight
beams per chip) was chosen as the nearest (run 01).

## Release 2.0

| Item | Value |
|---|---|
| Version | 2.0: a respin of the base layers of both levels |
| Build | run 17, one `make signoff` of a clean clone at commit `f7c7063`; record `runs/17-release-2.0.rst` |
| Sign-off | record runs SIGNOFF PASS for `beam_part` (29 checks) and `lambro_dbf` (30), figures in `runs/signoff.csv` (commit `3d330d1`); release runs (`make release`) SIGNOFF PASS at both levels, `runs/reports/17/*_release.txt` |
| Hand-off | `make handoff` on run 17's build at `3d330d1`: 31 files in `build/handoff/`, manifest naming release 2.0, read back in OpenROAD and KLayout, written constraints timing as the project's within 1 ps, the top's 148 LEF pins equal to release 1.2's |
| Integration notes | `doc/integration.rst` (figures of release 2.0) |
| Open | the items below; none is a sign-off item of release 2.0. The spare-flop hookup miss of release 2.0 is fixed on main, so `signoff/pending` is empty |

| Change | Where |
|---|---|
| ECO 1's abandoned-dwell count in the base RTL, model and bench (bench run `abandoned_dwells` at both levels); the ECO 1 flow leaves `make signoff` and stays at `6509df7` | `rtl/dbf_deframer.sv`, `doc/plan.rst` (table of changes after the freeze) |
| Spare cells at both levels (24 groups per partition, 16 at the top), created after global placement, inputs tied, gates `dont_touch`, flops free, in no chain and on no clock; listed and checked by `make check-floorplan` (`make check-spares-bad` fails on a damaged copy); reach table rebuilt by `make spare-reach` | `flow/spares.py`, plan section Spare cells |
| Clocks balanced by the trees: clock gates in the middle of their registers, `buf_16` trunk and taps, Metal4 wire values for the clock estimate, buffers only for balance at both levels (`make clock-cells` fails on a delay cell on any clock path), and the top's path to the partitions two buffers shorter | `flow/cts.py`, plan section Clock budgets |
| Flow weaknesses of release 1.1 fixed at their cause: ECO rounds repair on their extracted parasitics, input diodes beside their gates, port names kept by the detour buffers, the antenna deck named once, no twin helpers | `flow/eco.py`, `flow/session.py`, `flow/detour.py`, `scripts/antenna_strict.py` |

| Figure | Release 1.2 (run 14) | Release 2.0 (run 17) |
|---|---|---|
| Top setup, func, slow / hold, fast | +0.690 / +0.084 ns | +0.868 / +0.081 ns |
| Partition setup, func, slow / hold, fast | +0.176 / +0.054 ns | +0.159 / +0.068 ns |
| Flat setup, slow / hold, fast | +0.256 / +0.080 ns | +0.159 / +0.068 ns |
| Flat insertion, slow (clk_main, clk_half, clk_qtr) | 4.694, 4.504, 4.507 ns | 3.744, 3.757, 3.602 ns (goal 3.8 ns met) |
| Flat skew, slow | 0.401, 0.496, 0.422 ns | 0.288, 0.327, 0.201 ns |
| Crossing registers, slow / fast | 0.389 / 0.227 ns | 0.313 / 0.149 ns |
| Partition registers behind the pins, slow | clk_half 2.03 to 2.46 ns, clk_main 2.55 to 2.60 ns | clk_half 1.71 to 2.01 ns, clk_main 1.86 to 1.91 ns |
| Delay cells on clock paths | 13 `dlygate4sd3_1` at the top | none at either level |
| Partition's clk_main pin chain | 17 `buf_2`, 1.810 ns | 10 `buf_2`, 1.075 ns |
| Top's clk_main alignment | 9 cells, 2.967 ns | 19 `buf_2`, 2.146 ns |
| Clock network power, partition / top | 4.90 / 3.43 mW | 4.86 / 3.44 mW |
| Power, workload, typical | 90.54 mW | 90.22 mW |
| Hold buffers, partition / top | 2.28% / 3.66% | 1.52% / 2.77% |
| Utilization, partition | 57.42% | 57.38% with 4,311 um2 of spares |
| Spare cells | none | 24 groups per partition, 16 at the top |

Main after `f7c7063` no longer builds release 2.0's layout: it adds the
spare clock points, the views' clock-pin edge, the route stage's antenna
gate resize and the hand-off name of release 2.1 (run 18). Release 2.0 is
rebuilt by `make signoff` from a clean clone of `f7c7063`, then `make
release` and `make handoff` there at `3d330d1` (run 17's record).

The design review of the clock and spare-cell changes is in
`doc/design_review.rst` (sections Release 2.0 review and Second clock
attempt, R2-1 to R2-15).

Open items of release 2.0:

- In release 2.0 a spare flop cannot be hooked up for a metal-only change
  at 7 of the partition's 24 groups and 9 of the top's 16, so the top's
  spares hold 7 usable flops against ECO 1's 12 (R2-6). Main fixes it with
  flopless groups where no register is within reach and stand-in sinks
  that make the trees leave a clock point at each spare flop, and run 18
  hooked up every one, but its top failed sign-off on the fanout of one
  clock point's feed (R2-25). The fix of that is on main, unbuilt; the
  next `make signoff` of main, then `make release` and `make handoff`,
  would make release 2.1.
- In release 2.0 the partitions' clock pins see a 117 to 130 ps edge at
  the slow corner, and the partition's views assume an ideal edge; about
  0.05 ns inside each partition is seen only by flat timing (R2-10,
  R2-15). On main the views take the top's edge at each corner and `make
  pin-edge` checks it (run 18: 0.1281 ns against 0.130 at slow). The
  partition's own sign-off keeps its `buf_8`, since sign-off wants a
  driving cell on every port.
- The clock points cost about 0.2 mW of clock power per level in run 18
  (R2-17), and their arrival after the final extraction is not timed
  (R2-16). The other findings of the clock-point review are R2-18 to
  R2-24.
- The clk_main and clk_half pins of u_beam0 and u_beam1 are reached
  0.100 ns apart against the 0.15 ns window, balanced on the placement
  estimate only (R2-11).
- The route stage times clocks with the platform's wire values (R2-9).
  The trunk's pin reach is still decided per branch, and the tree stage
  now stops where that would leave partition pins at unequal depth
  (R2-12).
- The top's second repair round falls back to the placement estimate for
  its `repair_design` where a net's global route no longer reaches its
  pins (RSZ-0074).
- A top input that drives a partition pin gets its diode where
  legalization puts it, not at the pin.
- Twin code paths: `flow/report.tcl` excuses spare flops by name while
  `scripts/flat_link.tcl` also asks for a tie driver; `read_kept_parasitics`
  writes a second scaled SPEF per corner; `flow/place.py` keeps its own
  distance and stray adoption beside `flow/stray.py`.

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
| `make ci` | the test command: model checks, bench, coverage and mutants at both levels, equivalence proofs of the surviving mutants, four-state run, input latency, each partition reset alone, the strict antenna check's bad case, partition flow through placement, early constraint checks, floorplan check and its bad cases (spare cells in a chain, on a clock, with a floating input), the spare reach table and its bad case |
| `make final-beam_part` | partition from RTL to GDS (`build/beam_part/`); stages are `synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco` (repair in functional mode, then hold in scan shift), `final` |
| `make views-beam_part` | the partition's LEF and Liberty views, one corner a session |
| `make final-lambro_dbf` | top level to GDS around the partition's views |
| `make signoff` | both levels to GDS, both `signoff run`s (with `--record`) and every own check, two steps at a time; each step passes once for the content of its inputs, so a second call on the same build folder resumes; logs and `timeline.txt` in `build/checks/` |
| `make release` | both levels' `signoff run --release` side by side (`build/signoff-release/`), after the figures of `make signoff` are committed in `runs/signoff.csv` |
| `make handoff` | views for chip integration from the signed-off pair into `build/handoff/`, read back and checked (`doc/integration.rst`), the top's LEF pins compared with release 1.2's (`runs/reports/14/eco/lambro_dbf_pins.lef`) |
| `make clock-skew-flat`, `make clock-skew-flat-beam_part` | flat insertion, skew (0.8 ns, and 0.65 ns inside a partition), crossings and partition pins, of the pair and of the partition alone (steps of `make signoff`) |
| `make spare-reach` | the plan's spare reach table rebuilt from the slow Liberty, and the o21ai case timed in OpenSTA; fails when a row is more than 5 um off |
| `make spare-hookup` | for each spare flop of both final levels, a clock leaf or clock point with a free slot, a reset, a chain neighbour and a scan enable within reach (a step of `make signoff`); fails on release 2.0, passes on run 18 |
| `make pin-edge` | the edge at each partition clock pin of the final top at each corner, against the edge the partition's views take (a step of `make signoff`) |
| `make clock-means` | mean clock arrival at the block's registers at each corner, flat (`runs/reports/RUN/clock_means.txt`) |
| `make clock-cells` | the cells on every clock path of both levels, by type and by balance role; fails on a delay cell (report in `runs/reports/RUN/`) |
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
