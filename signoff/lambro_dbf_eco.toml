# ECO 1 on release 1.1's top: the abandoned-dwell count in the status word,
# on the released database, under the top's own limits
include = "signoff/lambro_dbf.limits.toml"
design = "designs/lambro_dbf_eco.json"
patience = 4

[files]
synth = "build/eco/lambro_dbf/1_synth.v"
odb = "build/eco/lambro_dbf/6_final.odb"
gds = "build/eco/lambro_dbf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lambro_dbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lambro_dbf_shift.sdc"]

# Phase outputs to both neighbors, same budget as the reset input
[[timing.port]]
name = ["in_phase", "out_phase"]
modes = ["func"]
output_ns = [0.0, 4.3]

# Scan ports, 20% of the shift period on each side
[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# Scan ports in functional mode carry no data; 20% of their chain's period
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 1.74]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 1.74]

# Functional ports in shift mode, 20% of the shift period
[[timing.port]]
name = ["in_data", "in_type", "in_valid", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["out_data", "out_valid", "out_last", "in_phase", "out_phase"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "beam_part"
lef = "build/beam_part/beam_part.lef"
gds = "build/beam_part/6_final.gds"
lib = { slow = "build/beam_part/beam_part_slow.lib", typical = "build/beam_part/beam_part_typ.lib", fast = "build/beam_part/beam_part_fast.lib" }

[frozen]
start = "build/lambro_dbf/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_15076_",
    "_15077_",
    "_15078_",
    "_15079_",
    "_15080_",
    "_15081_",
    "_15082_",
    "_15083_",
    "_15084_",
    "_15085_",
    "_15086_",
    "_15087_",
    "wire11831",
    "wire11832",
    "u_deframer.abandon_count[0]$_SDFF_PN0_",
    "u_deframer.abandon_count[1]$_SDFF_PN0_",
    "u_deframer.abandon_count[2]$_SDFF_PN0_",
    "u_deframer.abandon_count[3]$_SDFF_PN0_",
    "u_deframer.snapshot0[49]$_DFF_P_",
    "u_deframer.snapshot0[50]$_DFF_P_",
    "u_deframer.snapshot0[51]$_DFF_P_",
    "u_deframer.snapshot0[52]$_DFF_P_",
    "u_deframer.snapshot1[49]$_DFF_P_",
    "u_deframer.snapshot1[50]$_DFF_P_",
    "u_deframer.snapshot1[51]$_DFF_P_",
    "u_deframer.snapshot1[52]$_DFF_P_",
]
reason = "The ECO removes the twelve gates of the old cones of out_data bits 20 to 23, which read a constant status field, and two wire buffers that fed only them (placement). It adds twelve registers, the abandoned-dwell count and its two snapshot copies, as sinks of existing clock_qtr leaves (clock_tree). Netlist, logic and base layers change with the function and are not kept."

# The change's size: 12 registers and the cones of 16, which the patched
# RTL's synthesis maps to 106 gates (118 cells). Diodes, hold buffers and
# slew repair may add as many again.
[[goal]]
figure = "cells_added"
max = 240.0

# Only new cells are placed; every cell of the released top stays where it is
[[goal]]
figure = "cells_moved"
max = 0.0

# Two nets for each cell that may be added: its output and one input it
# joins, among them the clock, scan-enable and chain nets of the registers
[[goal]]
figure = "nets_rerouted"
max = 480.0
