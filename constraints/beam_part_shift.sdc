# Beam partition, scan shift mode

# One test clock on both clock pins
create_clock -name scan_clk -period 40.0 [get_ports {clk_main clk_half}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shift holds the clock gates open
set_case_analysis 1 [get_ports test_mode]
# and every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Port loads and drivers
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_main clk_half}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_main_n rst_half_n half_phase bcast_* cfg_* rec_req test_mode scan_en scan_in*}]

# Port budgets, our own: 20% of the shift period (8 ns) on each side. The
# tester drives and samples every port on scan_clk, so the functional ports
# get the same budget as the chains.
source /opt/signoff/sdc.tcl
set test [at_mean_arrival scan_clk]
set_input_delay {*}$test -max 8.0 [get_ports {scan_in* scan_en test_mode rst_main_n rst_half_n half_phase bcast_* cfg_* rec_req}]
set_input_delay {*}$test -min 0.0 [get_ports {scan_in* scan_en test_mode rst_main_n rst_half_n half_phase bcast_* cfg_* rec_req}]
set_output_delay {*}$test -max 8.0 [get_ports {scan_out* rec_valid rec_last rec_data*}]
set_output_delay {*}$test -min 0.0 [get_ports {scan_out* rec_valid rec_last rec_data*}]
