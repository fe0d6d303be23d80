# Both timing corners and the reports of the stages after the clock tree

proc read_corner_libraries {} {
    set ::flow_corners {slow fast}
    define_corners {*}$::flow_corners
    read_liberty -corner slow $::env(STD_LIB_SLOW)
    foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty -corner slow $lib }
    read_liberty -corner fast $::env(STD_LIB_FAST)
    foreach lib $::env(MACRO_LIBS_FAST) { read_liberty -corner fast $lib }
}

proc load_corners {database} {
    read_db $database
    read_corner_libraries
}

# The sign-off constraints with the test pins freed and timed from clk_main
# at its registers' mean arrival, as the tester drives them in shift, so
# that repair sees the shift paths as well. The port budgets count from the
# built tree, so the file is read again after each change to the tree.
proc read_flow_constraints {} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    set test_pins [get_ports $::env(FREED_PINS)]
    unset_case_analysis $test_pins
    set_input_delay 0.0 {*}[at_mean_arrival clk_main] $test_pins
    flow_limits
}

# Slack of every endpoint of one clock at one corner, as "count wns tns"
proc endpoint_slacks {corner side clock} {
    utl::redirectStringBegin
    report_checks -scenes $corner -path_delay $side -path_group $clock -group_path_count 1000000 \
        -format end -digits 4
    set text [utl::redirectStringEnd]
    set count 0
    set worst ""
    set total 0.0
    foreach line [split $text "\n"] {
        if {![regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} continue
        incr count
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    return [list $count $worst $total]
}

proc corner_report {reports} {
    set stream [open $reports/slack.txt w]
    puts $stream [format "%-6s %-6s %-10s %9s %10s %6s" corner check clock wns_ns tns_ns ends]
    foreach corner {slow fast} {
        foreach side {max min} {
            foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
                lassign [endpoint_slacks $corner $side $clock] count worst total
                if {!$count} continue
                puts $stream [format "%-6s %-6s %-10s %9.3f %10.3f %6d" $corner \
                    [expr {$side eq "max" ? "setup" : "hold"}] $clock $worst $total $count]
            }
        }
    }
    close $stream
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} \
            -digits 3 > $reports/setup_$corner.txt
        report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 3 > $reports/hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
    report_clock_skew -setup -digits 3 > $reports/skew.txt
    report_clock_latency -digits 3 > $reports/latency.txt
}

# Latency of each register's clock pin, as in the port budgets: one line
# "clock corner pin seconds" each
proc register_latencies {file} {
    set stream [open $file w]
    set offsets {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                if {![dict exists $offsets $clock $corner]} {
                    dict set offsets $clock $corner [generated_offset $clock $corner]
                }
                set time [expr {$time + [dict get $offsets $clock $corner]}]
                puts $stream "$clock $corner [sta::get_full_name $pin] $time"
            }
        }
    }
    close $stream
}

# With both corners loaded, OpenSTA gives a generated clock the same source
# latency at every corner, which puts clk_half 0.18 ns early at the slow
# corner. The true arrival at the clock's own pin is rebuilt from the
# master's arrival at the cell's input and the cell's delay at that corner,
# and the difference (in seconds) is added to each arrival of the clock.
proc generated_offset {clock corner} {
    set clock [get_clocks $clock]
    if {![$clock is_generated] || ![info exists ::flow_corners]} { return 0.0 }
    set name [get_name $clock]
    set pin [lindex [$clock sources] 0]
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set measured [dict get $found $name $corner]
    foreach input [get_pins -of_objects [$pin instance] -filter "direction==input"] {
        dict for {master corners} [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise] {
            if {$master eq $name || ![dict exists $corners $corner]} continue
            utl::redirectStringBegin
            report_edges -digits 6 -from $input -to $pin
            set text [utl::redirectStringEnd]
            if {![regexp {\^ -> \^ ([0-9.:]+)} $text -> delays]} {
                error "no rising arc from [get_full_name $input] to [get_full_name $pin]"
            }
            set index [expr {2 * [lsearch $::flow_corners $corner]}]
            set delays [split $delays :]
            set cell [expr {([lindex $delays $index] + [lindex $delays $index+1]) / 2 * 1e-9}]
            return [expr {[dict get $corners $corner] + $cell - $measured}]
        }
    }
    error "no master clock reaches the cell of [get_full_name $pin]"
}

# Mean clock arrival over a list of pins at one corner in ns, generated
# clocks corrected as above
proc mean_pin_arrival {names corner} {
    sta::worst_slack_cmd max
    set offsets {}
    set total 0.0
    foreach name $names {
        set pin [get_pins $name]
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set time ""
        dict for {clock corners} $found {
            if {![dict exists $corners $corner]} continue
            if {![dict exists $offsets $clock]} { dict set offsets $clock [generated_offset $clock $corner] }
            set time [expr {[dict get $corners $corner] + [dict get $offsets $clock]}]
            break
        }
        if {$time eq ""} { error "no clock reaches $name" }
        set total [expr {$total + $time}]
    }
    return [expr {$total / [llength $names] * 1e9}]
}

# Clock arrival at one pin at one corner in ns, midway between early and late
proc pin_arrival {name corner} {
    set pin [get_pins $name]
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $found {
        if {[dict exists $corners $corner]} {
            return [expr {([dict get $corners $corner] + [generated_offset $clock $corner]) * 1e9}]
        }
    }
    error "no clock reaches $name"
}
