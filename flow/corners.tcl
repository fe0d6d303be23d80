# Both timing corners and the reports of the stages after the clock tree

proc read_corner_libraries {} {
    define_corners slow fast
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
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                puts $stream "$clock $corner [sta::get_full_name $pin] $time"
            }
        }
    }
    close $stream
}

# Clock arrival at one pin at one corner in ns, midway between early and late
proc pin_arrival {name corner} {
    set pin [get_pins $name]
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $found {
        if {[dict exists $corners $corner]} { return [expr {[dict get $corners $corner] * 1e9}] }
    }
    error "no clock reaches $name"
}
