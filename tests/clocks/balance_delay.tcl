# Delay of the clock balance chains of a final level at the slow corner
#   DATABASE=build/LEVEL/6_final.odb SPEF=build/LEVEL/6_final_slow.spef SDC=constraints/LEVEL_func.sdc \
#   LIBS="..." REPORT=file openroad -exit -no_splash -threads 2 tests/clocks/balance_delay.tcl

read_db $::env(DATABASE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The balance roles of scripts/clock_cells.py, by cell name
set roles {
    {band tap delay} {clk_\w+_tap_\d+_delay_\d+$}
    {partition pin delay} {u_beam\d_clk_\w+_delay_\d+$}
    {pin delay} {clk_\w+_delay_\d+$}
    {group alignment} {.*_align_(head|\d+)$}
    {tree builder delay} {delaybuf_\d+_\w+$}
}
proc role_of {name} {
    set leaf [lindex [split $name /] end]
    foreach {role pattern} $::roles {
        if {[regexp "^$pattern" $leaf]} {
            return $role
        }
    }
    return ""
}

proc pin_of {cell direction} {
    lindex [get_pins -of_objects $cell -filter "direction == $direction"] 0
}

proc driver_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        return ""
    }
    get_cells -of_objects $driver
}

proc next_cells {cell role} {
    set found {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [pin_of $cell output]] -filter "direction == input"] {
        set other [get_cells -of_objects $load]
        if {[role_of [get_full_name $other]] eq $role} {
            lappend found $other
        }
    }
    return $found
}

# A chain starts at a balance cell whose driver has another role
set chains {}
set count 0
foreach cell [get_cells *] {
    set role [role_of [get_full_name $cell]]
    if {$role eq ""} {
        continue
    }
    incr count
    set driver [driver_cell [pin_of $cell input]]
    if {$driver ne "" && [role_of [get_full_name $driver]] eq $role} {
        continue
    }
    set cells [list $cell]
    set last $cell
    while {[llength [set next [next_cells $last $role]]] == 1} {
        set last [lindex $next 0]
        lappend cells $last
    }
    set start [get_property [pin_of $cell input] arrival_max_rise]
    set end [get_property [pin_of $last output] arrival_max_rise]
    if {![string is double -strict $start] || ![string is double -strict $end] || $end < $start} {
        puts "BALANCE DELAY FAIL: no clock arrival through [get_full_name $cell]"
        exit 1
    }
    lappend chains [list $role [get_full_name $cell] [llength $cells] [expr {$end - $start}]]
}
if {!$count} {
    puts "BALANCE DELAY FAIL: no balance cells in $::env(DATABASE)"
    exit 1
}

set handle [open $::env(REPORT) w]
puts $handle "# Clock balance chains of $::env(DATABASE), late rise at the slow corner with $::env(SPEF), written by tests/clocks/balance_delay.tcl"
puts $handle [format "%-22s %-48s %6s %9s" role first_cell cells delay_ns]
foreach chain [lsort -index 0 $chains] {
    puts $handle [format "%-22s %-48s %6d %9.3f" {*}$chain]
}
close $handle
puts "balance cells $count in [llength $chains] chains"
