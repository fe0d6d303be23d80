# Skew at the registers that cross between clk_main and the divided clocks
#   STEP=measure TOP=lambro_dbf CORNER=slow NETLISTS="..." SPEF=top.spef PART_SPEF=part.spef OUT=dir
#   STEP=report CORNERS="slow fast" WORK=dir REPORT=file RUN=name COMMIT=hash
#   sta -no_init -no_splash -threads 2 -exit scripts/crossing_skew.tcl

source [file join [file dirname [info script]] flat_limits.tcl]
# Crossings here are the top's, which include the 0.15 ns between a
# partition's pins, so they keep the block's limit
set skew_limit $block_skew_limit
set insertion_limit 5.1

proc fail {message} {
    puts "CROSSING FAIL: $message"
    exit 1
}

set step $::env(STEP)
if {$step ni {measure report}} {
    fail "STEP must be measure or report, not $step"
}

proc save {file rows} {
    set handle [open $file w]
    foreach row $rows {
        puts $handle [join $row \t]
    }
    close $handle
}

proc load {file} {
    if {![file exists $file]} {
        fail "missing $file"
    }
    set handle [open $file]
    set rows [lmap line [split [string trimright [read $handle] \n] \n] {split $line \t}]
    close $handle
    return $rows
}

if {$step eq "measure"} {
    set top $::env(TOP)
    set mode func
    set corner $::env(CORNER)
    set out $::env(OUT)
    file mkdir $out
    foreach file [glob -nocomplain $out/*.tsv] {
        file delete $file
    }
    source [file join [file dirname [info script]] flat_link.tcl]

    # Clock arrival at every flop, under its one clock
    set registers {}
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {![is_flop $pin]} {
            continue
        }
        set own [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {![llength $own]} {
            if {![is_spare $pin]} { incr unclocked }
            continue
        }
        if {[llength $own] != 1} {
            fail "[get_full_name $pin] has clocks $own"
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set arrival [get_property $pin arrival_max_rise]
        set clock_of([get_full_name $pin]) $own
        lappend registers [list $own [region $name] $name [format %.6f $arrival]]
    }
    if {![llength $registers]} {
        fail "no clocked flops in $top"
    }

    # Crossing pairs. Every endpoint of a crossing is traced back to each
    # register of the launching clock in its fanin, through enabled arcs only,
    # so logic that the mode's case analysis turns off adds no pair.
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set pairs {}
    set macro_pins {}
    foreach divided [lsearch -all -inline -not -exact $clocks clk_main] {
        foreach {from to} [list clk_main $divided $divided clk_main] {
            # Path ends are freed by the next search, so each is read at once
            set ends [lmap path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                list [get_property $path endpoint_clock_pin] [get_property $path endpoint]
            }]
            foreach end $ends {
                lassign $end clock_pin endpoint
                if {![is_flop $clock_pin]} {
                    lappend macro_pins [get_full_name $clock_pin]
                    continue
                }
                set capture [get_full_name [get_cells -of_objects $clock_pin]]
                foreach pin [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
                    if {![get_property $pin is_register_clock]} {
                        continue
                    }
                    if {![is_flop $pin]} {
                        lappend macro_pins [get_full_name $pin]
                        continue
                    }
                    if {[info exists clock_of([get_full_name $pin])] && $clock_of([get_full_name $pin]) eq $from} {
                        lappend pairs [list [region $capture] $from $to [get_full_name [get_cells -of_objects $pin]] $capture]
                    }
                }
            }
        }
    }

    save $out/registers.tsv $registers
    save $out/pairs.tsv [lsort -unique $pairs]
    save $out/inputs.tsv [list [list top $top] [list netlists {*}$netlists] [list parasitics {*}$spefs] \
        [list unclocked $unclocked] [list macro_pins [llength [lsort -unique $macro_pins]]]]
    puts "CROSSING MEASURED: $top $corner, [llength $registers] flops, [llength [lsort -unique $pairs]] crossing pairs"
    exit 0
}

# Report of every measured corner
set work $::env(WORK)
set corners $::env(CORNERS)
set report_file $::env(REPORT)
set run $::env(RUN)
set commit $::env(COMMIT)

set misses {}
proc miss {line} {
    lappend ::misses $line
}

# Regions in order: the partitions, then the top's own logic
proc region_order {regions top} {
    concat [lsort -dictionary [lsearch -all -inline -not -exact $regions $top]] \
        [lsearch -all -inline -exact $regions $top]
}

set domain_rows {}
set pair_rows {}
set summary_rows {}
set notes {}
foreach corner $corners {
    set inputs [dict create]
    foreach row [load $work/$corner/inputs.tsv] {
        dict set inputs [lindex $row 0] [lrange $row 1 end]
    }
    set top [dict get $inputs top]
    set sources($corner) $inputs
    if {[dict get $inputs unclocked]} {
        miss "$corner: [dict get $inputs unclocked] flops without a clock"
    }

    # Insertion delay and skew within each domain, by region and for the block
    array unset arrival
    array unset by_domain
    foreach row [load $work/$corner/registers.tsv] {
        lassign $row clock where name value
        set arrival($name) $value
        lappend by_domain($clock,$where) $value
        lappend by_domain($clock,block) $value
    }
    set regions [lsort -unique [lmap key [array names by_domain] {lindex [split $key ,] 1}]]
    set regions [concat [region_order [lsearch -all -inline -not -exact $regions block] $top] block]
    set clocks [lsort -unique [lmap key [array names by_domain] {lindex [split $key ,] 0}]]
    set divided [lsearch -all -inline -not -exact $clocks clk_main]
    set crossings [concat {*}[lmap clock $divided {list clk_main>$clock $clock>clk_main}]]
    foreach clock $clocks {
        foreach where $regions {
            if {![info exists by_domain($clock,$where)]} {
                continue
            }
            set values $by_domain($clock,$where)
            set earliest [tcl::mathfunc::min {*}$values]
            set latest [tcl::mathfunc::max {*}$values]
            set skew [expr {$latest - $earliest}]
            set verdict ok
            if {$latest > $insertion_limit} {
                miss [format "%s: %s insertion %.3f ns in %s, limit %.1f" $corner $clock $latest $where $insertion_limit]
                set verdict MISS
            }
            set limit [skew_limit $top $where domain]
            if {$skew > $limit} {
                miss [format "%s: %s skew %.3f ns in %s, limit %.2f" $corner $clock $skew $where $limit]
                set verdict MISS
            }
            lappend domain_rows [list $corner $clock $where [llength $values] \
                [format %.3f $earliest] [format %.3f $latest] [format %.3f $skew] $verdict]
        }
    }

    # Every crossing pair, its region the capturing register's
    array unset group
    foreach row [load $work/$corner/pairs.tsv] {
        if {$row eq ""} {
            continue
        }
        lassign $row where from to launch capture
        if {![info exists arrival($launch)] || ![info exists arrival($capture)]} {
            fail "$corner: no arrival for $launch or $capture"
        }
        set skew [expr {$arrival($capture) - $arrival($launch)}]
        lappend group($where,$from>$to) [list $launch $arrival($launch) $capture $arrival($capture) $skew]
    }

    set partitions [lsearch -all -inline -not -exact [lrange $regions 0 end-1] $top]
    foreach partition $partitions {
        if {![llength [array names group $partition,*]]} {
            fail "$corner: no crossing pair in $partition"
        }
    }
    foreach clock $divided {
        if {![llength [array names group *,clk_main>$clock]] && ![llength [array names group *,$clock>clk_main]]} {
            fail "$corner: no crossing pair between clk_main and $clock"
        }
    }

    foreach where [region_order [lsort -unique [lmap key [array names group] {lindex [split $key ,] 0}]] $top] {
        foreach crossing $crossings {
            if {![info exists group($where,$crossing)]} {
                continue
            }
            set rows [lsort -real -decreasing -index 5 [lmap entry $group($where,$crossing) {
                linsert $entry end [expr {abs([lindex $entry 4])}]
            }]]
            foreach entry $rows {
                lassign $entry launch launch_arrival capture capture_arrival skew
                lappend pair_rows [list $corner $where $crossing $launch [format %.3f $launch_arrival] \
                    $capture [format %.3f $capture_arrival] [format %+.3f $skew]]
            }
            set skews [lmap entry $rows {lindex $entry 4}]
            set worst [lindex $rows 0 5]
            set verdict ok
            if {$worst > $skew_limit} {
                lassign [lindex $rows 0] launch - capture
                miss [format "%s: %s skew %.3f ns in %s, limit %.1f, from %s to %s" \
                    $corner $crossing $worst $where $skew_limit $launch $capture]
                set verdict MISS
            }
            lappend summary_rows [list $corner $where $crossing \
                [llength [lsort -unique [lmap entry $rows {lindex $entry 0}]]] \
                [llength [lsort -unique [lmap entry $rows {lindex $entry 2}]]] [llength $rows] \
                [format %+.3f [tcl::mathfunc::min {*}$skews]] [format %+.3f [tcl::mathfunc::max {*}$skews]] \
                [format %.3f $worst] $verdict]
        }
    }
    foreach crossing $crossings {
        if {![llength [array names group *,$crossing]]} {
            lappend summary_rows [list $corner - $crossing 0 0 0 - - - none]
        }
    }
    if {[dict get $inputs macro_pins]} {
        lappend notes "$corner: [dict get $inputs macro_pins] SRAM clock pins launch or capture a crossing and are left to the slack checks."
    }
}

# Columns as wide as their longest entry
proc table {handle header rows} {
    set widths [lmap title $header {string length $title}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    foreach row [linsert $rows 0 $header] {
        set cells [lmap width $widths cell $row {
            if {[string is double -strict $cell]} {
                format "%*s" $width $cell
            } else {
                format "%-*s" $width $cell
            }
        }]
        puts $handle [string trimright [join $cells "  "]]
    }
    puts $handle ""
}

set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]
set handle [open $report_file w]
puts $handle "Crossing-register skew, $top"
puts $handle ""
table $handle {item value} [concat [list [list generator scripts/crossing_skew.tcl] [list run $run] [list commit $commit]] \
    [concat {*}[lmap corner $corners {
        list [list "$corner netlists" [dict get $sources($corner) netlists]] \
            [list "$corner parasitics" [dict get $sources($corner) parasitics]]
    }]] [list [list result $verdict]]]
puts $handle "Arrivals are the late rise arrivals at the register clock pins, counted from the block clock pin
with propagated clocks and the 5% derate of the functional constraints. The skew of a crossing pair is the
capture arrival less the launch arrival, and the limit of $skew_limit ns applies to its magnitude. Skew within
a domain is limited to $skew_limit ns, and to $partition_skew_limit ns inside a partition. Insertion
delay is limited to $insertion_limit ns. A pair belongs to the region of its capturing register, and the region
$top is the top's own logic. The block rows take every register of a clock together."
puts $handle ""
foreach note $notes {
    puts $handle $note
}
if {[llength $notes]} {
    puts $handle ""
}

puts $handle "Insertion delay and skew within each domain"
puts $handle ""
table $handle {corner clock region registers min_ns max_ns skew_ns result} $domain_rows

puts $handle "Crossing pairs"
puts $handle ""
table $handle {corner region crossing launch launch_ns capture capture_ns skew_ns} $pair_rows

puts $handle "Worst crossing skew by region, clock pair and corner"
puts $handle ""
table $handle {corner region crossing launches captures pairs min_ns max_ns worst_ns result} $summary_rows

foreach line $misses {
    puts "MISS $line"
    puts $handle "MISS $line"
}
puts $handle "CROSSING SKEW $verdict"
close $handle

puts "CROSSING SKEW $verdict: $report_file"
exit [expr {[llength $misses] ? 1 : 0}]
