# Beam partition, functional mode

# Clocks
create_clock -name clk_main -period 8.6956 [get_ports clk_main]
create_clock -name clk_half -period 17.3912 -waveform {0 8.6956} [get_ports clk_half]
set_clock_uncertainty -setup 0.261 [get_clocks clk_main]
set_clock_uncertainty -setup 0.522 [get_clocks clk_half]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_main clk_half}]

# The top's branches to our two clock pins may differ by up to 0.15 ns.
# Both pins get 0 to 0.15 ns of source latency so that our own crossings
# close whatever the top does.
set_clock_latency -source -early 0.0 [get_clocks {clk_main clk_half}]
set_clock_latency -source -late 0.15 [get_clocks {clk_main clk_half}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins are static in functional mode. The clock gates pass only
# their enables
set_case_analysis 0 [get_ports test_mode]
# and no flop takes its scan input
set_case_analysis 0 [get_ports scan_en]

# Port loads and drivers
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_main clk_half}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_main_n rst_half_n half_phase bcast_* cfg_* rec_req test_mode scan_en scan_in*}]

# Port budgets, our own, from the mean clock arrival at our registers. The
# broadcast, configuration and request inputs come from clk_half registers
# placed under the partition, the resets and phase from clk_main registers
# in the top strip, and the records go to clk_half registers in the strip.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk_main]
set half [at_mean_arrival clk_half]
set_input_delay {*}$half -max 3.5 [get_ports {bcast_* cfg_* rec_req}]
set_input_delay {*}$half -min 0.5 [get_ports {bcast_* cfg_* rec_req}]
set_input_delay {*}$main -max 3.0 [get_ports {half_phase rst_main_n rst_half_n}]
set_input_delay {*}$main -min 0.5 [get_ports {half_phase rst_main_n rst_half_n}]
set_output_delay {*}$half -max 8.0 [get_ports {rec_valid rec_last rec_data*}]
set_output_delay {*}$half -min 0.0 [get_ports {rec_valid rec_last rec_data*}]

# The chains carry no data while scan_en is low. Their ports still get the
# budget of their chain's clock, 20% of its period as in shift, so that no
# port is left unconstrained (chain 0 on clk_main, chain 1 on clk_half).
set_input_delay {*}$main -max 1.74 [get_ports {scan_in[0]}]
set_input_delay {*}$main -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$half -max 3.48 [get_ports {scan_in[1]}]
set_input_delay {*}$half -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$main -max 1.74 [get_ports {scan_out[0]}]
set_output_delay {*}$main -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$half -max 3.48 [get_ports {scan_out[1]}]
set_output_delay {*}$half -min 0.0 [get_ports {scan_out[1]}]
