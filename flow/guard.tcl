# Nets of functional paths with little setup slack, found in a session of
# its own with the functional constraints: the shift stage keeps its hold
# repair off them, since it sees only the shift constraints. A net is kept
# when the worst functional setup slack through its driver, a cell output
# or an input port, is under GUARD_SLACK.
source flow/load.tcl
source flow/corners.tcl
load_corners $::env(DATABASE)
read_parasitics $::env(SPEF_SLOW) slow
read_parasitics $::env(SPEF_FAST) fast
read_flow_constraints

set block [ord::get_db_block]
set names {}
set drivers 0
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    incr drivers
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $::env(GUARD_SLACK)} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} { error "guard: net [get_full_name $net] is not in the database" }
    lappend names [$db_net getName]
}
foreach port [get_ports -filter "direction == input" *] {
    incr drivers
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $::env(GUARD_SLACK)} continue
    set db_net [[$block findBTerm [get_full_name $port]] getNet]
    if {$db_net eq "NULL"} { error "guard: port [get_full_name $port] has no net" }
    lappend names [$db_net getName]
}
set names [lsort -unique $names]
set stream [open $::env(GUARD_NETS) w]
foreach name $names { puts $stream $name }
close $stream
puts "guard: [llength $names] of $drivers driven nets have functional setup slack under $::env(GUARD_SLACK) ns"
