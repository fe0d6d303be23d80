# Timing of the placed level in one mode with its sign-off constraints,
# ideal clocks and placement parasitics. Every constraint must name a real
# object and every endpoint must be constrained.
source flow/load.tcl
source flow/report.tcl
set mode $::env(MODE)
set reports $::env(OUT)/reports/4_place/$mode
file mkdir $reports

load_database $::env(OUT)/4_place.odb
apply_settings
read_constraints constraints/$::env(LEVEL)_$mode.sdc
estimate_parasitics -placement

require_constrained $reports/check_setup.txt
timing_report $reports
