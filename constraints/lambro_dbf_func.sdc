# Lambro-DBF top, functional mode

# Root clock, selected by the clock mux while test_mode is low
create_clock -name clk_main -period 8.6956 [get_ports clk_main]

# Test pins are static in functional mode. The root mux passes clk_main
set_case_analysis 0 [get_ports test_mode]
# and no flop takes its scan input
set_case_analysis 0 [get_ports scan_en]
# The board holds the test clock low outside test
set_case_analysis 0 [get_ports scan_clk]

# The half clock is clk_main let through on every second edge by its gate.
# The master is named because without it OpenSTA's search for one through
# the gates did not end.
create_generated_clock -name clk_half -master_clock clk_main -source [get_pins u_clocks/u_gate_half/u_cell/CLK] \
    -edges {1 2 5} [get_pins u_clocks/u_gate_half/u_cell/GCLK]
# The quarter clock likewise, on every fourth edge
create_generated_clock -name clk_qtr -master_clock clk_main -source [get_pins u_clocks/u_gate_qtr/u_cell/CLK] \
    -edges {1 2 9} [get_pins u_clocks/u_gate_qtr/u_cell/GCLK]

set_clock_uncertainty -setup 0.261 [get_clocks clk_main]
set_clock_uncertainty -setup 0.522 [get_clocks clk_half]
set_clock_uncertainty -setup 1.044 [get_clocks clk_qtr]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_main clk_half clk_qtr}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port loads and drivers
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_main scan_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n in_data* in_type* in_valid test_mode scan_en scan_in*}]

# Port budgets, from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk_main]
set half [at_mean_arrival clk_half]
set qtr [at_mean_arrival clk_qtr]
set_input_delay {*}$qtr -max 15.6 [get_ports {in_data* in_type* in_valid}]
set_input_delay {*}$qtr -min 2.0 [get_ports {in_data* in_type* in_valid}]
set_output_delay {*}$qtr -max 13.9 [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$qtr -min 0.0 [get_ports {out_data* out_valid out_last}]
set_input_delay {*}$main -max 4.3 [get_ports rst_n]
set_input_delay {*}$main -min 4.3 [get_ports rst_n]

# The phase outputs carry the reset's 4.3 ns budget, our own choice
set_output_delay {*}$main -max 4.3 [get_ports {in_phase out_phase}]
set_output_delay {*}$main -min 0.0 [get_ports {in_phase out_phase}]

# The chains carry no data while scan_en is low. Their ports still get the
# budget of their chain's clock, 20% of its period as in shift, so that no
# port is left unconstrained. Chains 0 to 2 are ours (clk_main, clk_half,
# clk_qtr); chains 3 + 2p and 4 + 2p are u_beamp's clk_main and clk_half.
set main_chains [get_ports {scan_in[0] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set half_chains [get_ports {scan_in[1] scan_in[4] scan_in[6] scan_in[8] scan_in[10]}]
set main_outputs [get_ports {scan_out[0] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set half_outputs [get_ports {scan_out[1] scan_out[4] scan_out[6] scan_out[8] scan_out[10]}]
set_input_delay {*}$main -max 1.74 $main_chains
set_input_delay {*}$main -min 0.0 $main_chains
set_input_delay {*}$half -max 3.48 $half_chains
set_input_delay {*}$half -min 0.0 $half_chains
set_input_delay {*}$qtr -max 6.96 [get_ports {scan_in[2]}]
set_input_delay {*}$qtr -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$main -max 1.74 $main_outputs
set_output_delay {*}$main -min 0.0 $main_outputs
set_output_delay {*}$half -max 3.48 $half_outputs
set_output_delay {*}$half -min 0.0 $half_outputs
set_output_delay {*}$qtr -max 6.96 [get_ports {scan_out[2]}]
set_output_delay {*}$qtr -min 0.0 [get_ports {scan_out[2]}]
