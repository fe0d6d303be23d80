# Top level with four hardened beam partitions
export DESIGN = lambro_dbf
export MACRO_SIZES =
export PARTITION = beam_part

# Synthesis, with the partition read as a black box
export CLOCK_PERIOD_PS = 8695.6
export SYNTH_KEEP_HIERARCHY = dbf_broadcast
export SYNTH_BLACKBOXES = beam_part

# Floorplan, partitions along the north edge and our logic in a south
# strip, in the outline frozen with the RTL
export DIE_SIZE = 3948.96 2131.92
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

# Filler, widest first. Each sg13g2_fill_2 puts an N+ piece on its row's
# substrate tie, and the strip's ties run the full 3.9 mm width, so the
# kit's latch-up rules (LU.c, LU.c1) pay for every piece against the whole
# tie: 4 h 16 min at sign-off with fill_1 and fill_2 only, 22 min with
# the same strip re-tiled widest first.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Placement
export PLACE_DENSITY = 0.62
export FREED_PINS = scan_en test_mode
export SCAN_DOMAINS = clk_main:u_clocks/u_gate_main/u_cell clk_half:u_clocks/u_gate_half/u_cell clk_qtr:u_clocks/u_gate_qtr/u_cell
export SCAN_CHAINS = clk_main:0 clk_half:1 clk_qtr:2
# Spare cells: every row within SPARE_REACH um of a group of SPARE_CELLS
export SPARE_REACH = 225
export SPARE_CELLS = sdfrbpq_1 buf_1:2 buf_2 inv_1:2 inv_2 nor2_1:2 nand2_1 a21oi_1 o21ai_1 mux2_1 xor2_1

# Clock tree and repair. The builder's own use of the partition's insertion
# delay pushed clk_half past 6 ns at the slow corner, so it is turned off,
# and the tree at each root holds only our own registers. The clock gates
# and the partitions' pins get branches of their own from each root, and
# the groups are delayed to one arrival, the partitions counting the
# shorter latency behind their two clock pins, which are reached together.
export CTS_FLAGS = -no_insertion_delay
export CLOCK_ROOTS = clk_main:clk_main_gated clk_half:clk_half clk_qtr:clk_qtr
export BALANCE_PINS = clk_main:clk_half
export HOLD_MARGIN = 0.04
# A register at the far end of a sparse leaf (886 um from its driver in
# run 06) saw 156.8 ps of clock-pin slew at the typical corner against 150;
# registers beyond 300 um move to a nearer leaf or get a buffer of their own
export CLOCK_REACH = 300

# Repair. The reset and phase nets run 4 mm along the partitions, and
# within the views' default slew limit of 2.5 ns they got buf_1 and buf_2
# stages with 1 to 2 ns edges (run 05), which made the reset path into the
# partitions miss flat by 0.95 ns. Repair holds every net to 0.6 ns.
export MAX_SLEW = 0.6

# Repair on the extracted layout, with the margins of the partition. An
# antenna reroute in run 05 went round for 25 minutes at 37 markers, so the
# router stops after 20 passes and the nets at its markers are routed afresh.
# Ports that carry a clock get no port buffer in repair
export CLOCK_PORTS = clk_main scan_clk
export ECO_ROUNDS = 2
export SETUP_MARGIN = 0.05
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ROUTE_ITERATIONS = 20
# Hold on a partition's scan_out came 0.038 ns worse flat than the top had
# it through the partition's views (run 07), so repair keeps the partition's
# hold margin here too
export ECO_HOLD_MARGIN = 0.08
