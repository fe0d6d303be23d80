# Top level with four hardened beam partitions
export DESIGN = lambro_dbf
export MACRO_SIZES =
export PARTITION = beam_part

# Synthesis, with the partition read as a black box
export CLOCK_PERIOD_PS = 8695.6
export SYNTH_KEEP_HIERARCHY = dbf_broadcast
export SYNTH_BLACKBOXES = beam_part

# Floorplan, partitions along the north edge and our logic in a south strip
export CORE_UTILIZATION = 0.56
export AREA_ALLOWANCE = 1.15
export PARTITION_SPACING = 25
export STRIP_MINIMUM = 200
export CORE_MARGIN = 10
export PIN_LAYER = Metal4
export SIDE_PIN_LAYER = Metal3
export PIN_PITCH = 1.92
export SIDE_PIN_PITCH = 0.84
export MIN_LAYER = Metal2
export MAX_LAYER = TopMetal1

# Power grid
export GRID = top

# Placement
export PLACE_DENSITY = 0.62
export FREED_PINS = scan_en test_mode
export SCAN_DOMAINS = clk_main:u_clocks/u_gate_main/u_cell clk_half:u_clocks/u_gate_half/u_cell clk_qtr:u_clocks/u_gate_qtr/u_cell
export SCAN_CHAINS = clk_main:0 clk_half:1 clk_qtr:2

# Clock tree and repair. The builder's own use of the partition's insertion
# delay pushed clk_half past 6 ns at the slow corner, so it is turned off,
# and the tree at each root holds only our own registers. The clock gates
# and the partitions' pins get branches of their own from each root, and
# the groups are delayed to one arrival, the partitions counting the
# latency inside them. Each partition's two clock pins are reached together.
export CTS_FLAGS = -no_insertion_delay
export CLOCK_ROOTS = clk_main:clk_main_gated clk_half:clk_half clk_qtr:clk_qtr
export BALANCE_PINS = clk_main:clk_half
export HOLD_MARGIN = 0.04

# Repair on the extracted layout. The top's first round met the flow's own
# figures, but the antenna reroute after it stalled twice at 37 router
# markers, so the top is left as routed and sign-off judges its slack.
export ECO_ROUNDS = 0
