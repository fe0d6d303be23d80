# Beam partition, hardened once and placed four times
include = "signoff/beam_part.limits.toml"
design = "designs/beam_part.json"
patience = 2

# Both clock pins are driven from the top's one clock tree: clk_half is
# clk_main gated on every second edge, so the two keep a fixed phase
related_clocks = [["clk_main", "clk_half"]]

[files]
synth = "build/beam_part/1_synth.v"
odb = "build/beam_part/6_final.odb"
gds = "build/beam_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/beam_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beam_part_shift.sdc"]

# Inputs from the top's broadcast registers placed under the partition
[[timing.port]]
name = ["bcast_*", "cfg_*", "rec_req"]
modes = ["func"]
input_ns = [0.5, 3.5]
driver = "sg13g2_buf_4"

# Resets and phase from clk_main registers in the top strip
[[timing.port]]
name = ["half_phase", "rst_main_n", "rst_half_n"]
modes = ["func"]
input_ns = [0.5, 3.0]
driver = "sg13g2_buf_4"

# Record outputs to the merge registers in the top strip
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10.0

[[timing.port]]
name = ["clk_main", "clk_half"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 10.0

# Scan ports in functional mode carry no data; 20% of their chain's period
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 1.74]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 1.74]
load_ff = 10.0

# Functional ports in shift mode, 20% of the shift period
[[timing.port]]
name = ["bcast_*", "cfg_*", "rec_req", "half_phase", "rst_main_n", "rst_half_n"]
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rec_valid", "rec_last", "rec_data"]
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 10.0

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

# The lanes count the stream order from bcast_start, and the gate count is
# kept in seven bits (128 as zero), so these broadcast bits are not read.
# The partition's clock gates take scan_en as their test enable, so
# test_mode is a port of the scan plan that nothing inside reads.
[[allow]]
what = "unread_input"
names = ["bcast_stream", "bcast_gates[7]", "test_mode"]
reason = "stream order counted from bcast_start; gate count 1 to 128 held in seven bits; clock gates tested through scan_en"
