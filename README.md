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

![Placed beam partition](runs/img/beam_part_place.png)

**Status: not signed off.** Both levels are synthesized, scan-inserted and
placed on the designed floorplan (run 02, commit `ca2e7b4`). Clock trees,
routing, GDS and a full `signoff run` are not done yet, so every layout,
extracted-timing, power and deck check is open. A first clock tree of the
partition met its skew and hold-buffer shares (run 03), but its global
route still overflows 1,050 gcells, so those stages have not landed. The
figures below name the run that made them; runs are listed in
`runs/runs.rst`, and every open item is in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at most 64 main cycles per snapshot | 64 | bench `workload`, commit `bd674b2` |
| Input beat to beam accumulator | at most 10 half cycles | 7.5 by construction (`doc/plan.rst`), not measured | none |
| Outline | about 2:1, partitions 25 um apart | 3948.96 x 2154.6 um (1.83:1), 25 um | run 02 |
| Partition utilization | 54 to 58% final | 49.7% placed, before tree and repair | run 02 |
| Setup at placement, slow corner | within 5% of each period | partition clk_half -0.334 ns, top clk_half -0.815 ns, all others met | run 02 |
| Insertion delay | at most 5.1 ns per functional clock | no clock tree yet | open |
| Skew | at most 0.8 ns | no clock tree yet | open |
| Hold buffers | under 10% of cell area | no hold repair yet | open |
| Static IR drop | 1.5% per level | not run | open |
| Coverage | 90% of lines and branches | 100%, 100% at both levels | commit `bd674b2` |
| Mutants | 26 of 30, 14 of 20 in control logic | top 28/30 and 20/20, partition 26/30 and 18/20 | commit `bd674b2` |
| Partition cells | planned 18,000 | 35,251 after synthesis with scan, LANES = 1 | runs 01 and 02 |

The partition is larger than planned at any lane count, and one lane (eight
beams per chip) was chosen as the nearest (run 01).

## Using it

The project needs the machine's installed tools: `signoff` (the sign-off
command; only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, and the IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, bench, coverage and mutants at both levels, four-state run, partition flow through placement, early constraint checks, floorplan check |
| `make place-beam_part` | partition from RTL to placement (`build/beam_part/`) |
| `make place-lambro_dbf` | top level to placement, with the partition's abstract |
| `make fourstate` | four-state Icarus start-up run of the RTL |
| `make scan-shift` | shift through every chain of the final netlists |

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
