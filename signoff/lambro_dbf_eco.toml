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
