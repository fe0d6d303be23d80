# Beam partition, hardened once and placed four times at the top
export DESIGN = beam_part
export MACRO_SIZES = 512x64 64x64 1024x64

# Synthesis
export CLOCK_PERIOD_PS = 8695.6
export SYNTH_KEEP_HIERARCHY = bp_correct bp_covariance
export SYNTH_BLACKBOXES =

# Floorplan. The outline is the one frozen with the RTL (plan, RTL freeze
# and outline), which the synthesized area with scan sized at 56%.
export DIE_SIZE = 963.36 1893.78
export CORE_UTILIZATION = 0.56
export AREA_ALLOWANCE = 1.15
export SIDE_STRIP = 150
export MACRO_HALO = 10
export CHANNEL_MINIMUM = 50
# From the south: weights, correction, accumulator A, accumulator B. A is
# mirrored so that both accumulators face the covariance channel between
# them; the correction macro faces the correction channel below it.
export MACRO_ORIENTS = R0 R0 MX R0
export CHANNEL_MODULES = u_correct - u_covariance
export REGION_DENSITY = 0.68
export SOUTH_MINIMUM = 40
export CORE_MARGIN = 4
export PIN_LAYER = Metal4
export PIN_PITCH = 1.92
export MIN_LAYER = Metal2
export MAX_LAYER = Metal5

# Power grid
export GRID = partition

# Filler widest first, as at the top (flow/lambro_dbf.mk): fewer sg13g2_fill_2
# pieces on the substrate ties for the latch-up rules to pay for (run 09's
# partition, narrowest first: 20 min of its 42 min DRC run)
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Placement
export PLACE_DENSITY = 0.62
export FREED_PINS = scan_en test_mode
export SCAN_DOMAINS = clk_main:clk_main clk_half:clk_half
export SCAN_CHAINS = clk_main:0 clk_half:1
# Spare cells: every row within SPARE_REACH um of a group of SPARE_CELLS
export SPARE_REACH = 225
export SPARE_CELLS = sdfrbpq_1 buf_1 buf_2 inv_1 inv_2 nor2_1 nand2_1 a21oi_1 o21ai_1 mux2_1 xor2_1

# Nets between bands of the macro column go round through the side strip,
# and each clock gets a tap per band with a tree of its own
export DETOUR = 1
export TAPPED_CLOCKS = clk_main clk_half
# Clock gates stand in the middle of their registers (flow/cts.py)
export CENTRE_GATES = 1

# Clock tree and repair. Our two clocks enter on pins of their own, so
# clk_main is delayed at its pin to the clk_half tree's mean arrival.
export BALANCE_CLOCKS = clk_main:clk_half
export HOLD_MARGIN = 0.04

# Repair on the extracted layout, whose capacitance the flow takes times
# 1.12 at the slow corner and 0.88 at the fast one, as sign-off does
# (flow/parasitics.py). Run 04, with nominal wires, met setup by 0.051 ns
# here and missed by 0.003 ns there, and broke the SRAMs' slew and
# capacitance limits by up to 18%. Setup keeps a margin of 0.05 ns and
# repair_design one of 20% on the placement estimate. Hold at the
# correction macro came out 0.036 ns worse flat at the top (run 05) than
# the partition's own 0.026 ns, so hold keeps 0.08 ns here.
# Ports that carry a clock get no port buffer in repair
export CLOCK_PORTS = clk_main clk_half
export ECO_ROUNDS = 3
export SETUP_MARGIN = 0.05
# The first round's reroute and hold buffers took 0.10 ns of setup (run 08:
# +0.05 repaired, -0.047 extracted), so two more rounds of the router's
# full first passes (34 minutes) went to 21 resized cells. The first round
# repairs setup to 0.15 ns instead.
export ECO_SETUP_MARGIN = 0.15
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export ECO_HOLD_MARGIN = 0.08

# Views. The top drives each pair of clock pins from one sg13g2_buf_16
# through its trunk, and in release 2.0's extracted top (run 17) the pins
# saw at worst 0.1295, 0.0884 and 0.0651 ns at the slow, typical and fast
# corners (make pin-edge); the views take those edges, rounded up, at the
# clock pins in place of an ideal one (flow/views.tcl), and make pin-edge
# fails on a built top whose pins see a slower one. Sign-off's constraint
# rules want a driving cell on every port, so the partition's own
# constraints keep their sg13g2_buf_8.
export CLOCK_PIN_EDGE = slow:0.130 typ:0.089 fast:0.066
