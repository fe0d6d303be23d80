# Flat timing and clock figures of a level with its partitions linked in
#   TOP=lambro_dbf MODE=func CORNER=slow FIGURES=slack|clocks NETLISTS="..." \
#   SPEF=top.spef PART_SPEF=part.spef OUT=dir sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set figures $::env(FIGURES)
set out $::env(OUT)
file mkdir $out

proc fail {message} {
    puts "FLAT FAIL: $message"
    exit 1
}

if {$figures ni {slack clocks}} {
    fail "FIGURES must be slack or clocks, not $figures"
}

source [file join [file dirname [info script]] flat_link.tcl]

set failed 0
set summary [open $out/$figures.txt w]
proc result {line} {
    puts $line
    puts $::summary $line
}
proc miss {line} {
    result "MISS $line"
    set ::failed 1
}

# Slack. Path ends are freed by the next search, so each is read at once.
if {$figures eq "slack"} {
    result [format "%-6s %9s %10s  %s" check wns_ns violators worst_endpoint]
    foreach {check delay} {setup max hold min} {
        set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
        if {$worst eq ""} {
            fail "no $check paths"
        }
        set slack [get_property $worst slack]
        set endpoint [get_full_name [get_property $worst endpoint]]
        set violators [llength [find_timing_paths -path_delay $delay -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
        result [format "%-6s %9.3f %10d  %s" $check $slack $violators $endpoint]
        if {$slack < 0} {
            miss [format "%s slack %.3f ns at %s" $check $slack $endpoint]
        }
        report_checks -path_delay $delay -group_path_count 5 -digits 3 > $out/$check.txt
    }
}

source [file join [file dirname [info script]] flat_limits.tcl]

# Clock figures of the functional mode
if {$figures eq "clocks"} {
    if {$mode ne "func"} {
        fail "clock figures are for the func mode"
    }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

    # Insertion delay and skew at the kit's flops; the SRAM clock pins hang
    # off the tree apart and are judged by slack alone
    result [format "%-9s %-10s %9s %8s %8s %8s" clock region registers min_ns max_ns skew_ns]
    # all_registers -clock also returns the registers of the clocks that are
    # generated from it, so each flop is counted under its own clock only
    set counted 0
    foreach clock $clocks {
        set arrivals [dict create]
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![is_flop $pin]} {
                continue
            }
            set own [lmap c [get_property $pin clocks] {get_name $c}]
            if {[llength $own] != 1} {
                fail "[get_full_name $pin] has clocks $own"
            }
            if {$own ne $clock} {
                continue
            }
            incr counted
            set arrival [get_property $pin arrival_max_rise]
            dict lappend arrivals [region [get_full_name $pin]] $arrival
            dict lappend arrivals all $arrival
        }
        if {![dict exists $arrivals all]} {
            fail "no registers on $clock"
        }
        dict for {where values} $arrivals {
            set earliest [tcl::mathfunc::min {*}$values]
            set latest [tcl::mathfunc::max {*}$values]
            set skew [expr {$latest - $earliest}]
            result [format "%-9s %-10s %9d %8.3f %8.3f %8.3f" $clock $where [llength $values] $earliest $latest $skew]
            if {$latest > 5.1} {
                miss [format "%s insertion %.3f ns in %s, limit 5.1" $clock $latest $where]
            }
            set limit [skew_limit $top $where domain]
            if {$skew > $limit} {
                miss [format "%s skew %.3f ns in %s, limit %.2f" $clock $skew $where $limit]
            }
        }
    }

    set unclocked 0
    set clocked 0
    set spares 0
    foreach pin [all_registers -clock_pins] {
        if {![is_flop $pin]} continue
        if {[llength [get_property $pin clocks]]} {
            incr clocked
        } elseif {[is_spare $pin]} {
            incr spares
        } else {
            incr unclocked
        }
    }
    puts "spare flops with a tied clock: $spares"
    if {$unclocked} {
        miss "$unclocked flops without a clock"
    }
    if {$counted != $clocked} {
        fail "$counted flops counted under their clocks, $clocked flops clocked"
    }

    # Crossings between clk_main and each divided clock: the worst skew over
    # every launching and capturing register pair, by the capture's region
    result ""
    result [format "%-19s %-10s %8s %8s %8s" crossing region launches captures skew_ns]
    foreach divided [lsearch -all -inline -not -exact $clocks clk_main] {
        set crossed($divided) 0
        foreach {from to} [list clk_main $divided $divided clk_main] {
            set ends [lmap path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                list [get_property $path endpoint_clock_pin] [get_property $path endpoint]
            }]
            set worst [dict create]
            array unset launches
            array unset captures
            foreach end $ends {
                lassign $end clock_pin endpoint
                if {![is_flop $clock_pin]} {
                    continue
                }
                set where [region [get_full_name $clock_pin]]
                set capture [get_property $clock_pin arrival_max_rise]
                foreach pin [get_fanin -to $endpoint -startpoints_only -flat] {
                    if {![get_property $pin is_register_clock] || ![is_flop $pin]
                            || [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $from] < 0} {
                        continue
                    }
                    set skew [expr {abs($capture - [get_property $pin arrival_max_rise])}]
                    if {![dict exists $worst $where] || $skew > [dict get $worst $where]} {
                        dict set worst $where $skew
                    }
                    set launches($where,[get_full_name $pin]) 1
                    set captures($where,[get_full_name $clock_pin]) 1
                }
            }
            if {![dict size $worst]} {
                result [format "%-19s %-10s %8d %8d %8s" "$from>$to" - 0 0 -]
                continue
            }
            incr crossed($divided)
            dict for {where skew} $worst {
                result [format "%-19s %-10s %8d %8d %8.3f" "$from>$to" $where \
                    [llength [array names launches $where,*]] [llength [array names captures $where,*]] $skew]
                set limit [skew_limit $top $where crossing]
                if {$skew > $limit} {
                    miss [format "crossing %s to %s skew %.3f ns in %s, limit %.2f" $from $to $skew $where $limit]
                }
            }
        }
        if {!$crossed($divided)} {
            fail "no register crosses between clk_main and $divided"
        }
    }

    # Each partition's two clock pins, at the first cell inside
    result ""
    result [format "%-10s %12s %12s %8s" partition clk_main_ns clk_half_ns diff_ns]
    set blocks [expr {[llength $partitions] ? $partitions : [list ""]}]
    foreach partition $blocks {
        set prefix [expr {$partition eq "" ? "" : "$partition/"}]
        set reached {}
        foreach clock {clk_main clk_half} {
            set loads [get_pins -quiet -of_objects [get_nets $prefix$clock] \
                -filter "direction == input && is_hierarchical == 0 && is_port == 0"]
            if {![llength $loads]} {
                fail "no load on $prefix$clock"
            }
            lappend reached [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
        }
        set difference [expr {abs([lindex $reached 0] - [lindex $reached 1])}]
        result [format "%-10s %12.3f %12.3f %8.3f" [expr {$partition eq "" ? $top : $partition}] {*}$reached $difference]
        if {$difference > 0.15} {
            miss [format "clock pins of %s %.3f ns apart, limit 0.15" $partition $difference]
        }
    }
}
close $summary

if {$failed} {
    puts "FLAT FAIL: $top $figures $mode $corner"
    exit 1
}
puts "FLAT PASS: $top $figures $mode $corner"
