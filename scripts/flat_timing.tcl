# Flat timing and clock figures across the hierarchy, for openroad or sta
#   CORNER=slow|fast MODE=func|shift openroad -exit scripts/flat_timing.tcl
# Reads the final netlists and extracted parasitics that the sign-off runs
# left in build/signoff/<level>/, links the top with its four partitions,
# and reports setup and hold slack, insertion delay and skew per functional
# clock, and the clock skew at every register pair that crosses between
# clk_main and a divided clock, for each partition.

set corner $::env(CORNER)
set mode $::env(MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top_run build/signoff/lambro_dbf
set part_run build/signoff/beam_part
set out build/flat_timing/$mode/$corner
file mkdir $out

# Libraries of the corner
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
foreach size {512x64 64x64 1024x64} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_suffix.lib
}

# Netlists and parasitics; every file must be there
foreach file [list $top_run/layout/final.v $part_run/layout/final.v \
        $top_run/parasitics/$corner.spef $part_run/parasitics/$corner.spef] {
    if {![file exists $file]} {
        puts "FLAT FAIL: missing $file"
        exit 1
    }
}
read_verilog $part_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design lambro_dbf
read_spef $top_run/parasitics/$corner.spef
foreach beam {0 1 2 3} {
    read_spef -path u_beam$beam $part_run/parasitics/$corner.spef
}

# Constraints of the mode, clocks propagated
set ::clock_tree_built 1
read_sdc constraints/lambro_dbf_$mode.sdc
set_propagated_clock [all_clocks]

# Slack
set failed 0
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -group_path_count 5 > $out/setup.txt
report_checks -path_delay min -group_path_count 5 > $out/hold.txt
puts [format "setup WNS %.3f ns, TNS %.3f ns" $setup [sta::total_negative_slack_cmd max]]
puts [format "hold WNS %.3f ns, TNS %.3f ns" $hold [sta::total_negative_slack_cmd min]]
if {$setup < 0 || $hold < 0} {
    set failed 1
}

# Insertion delay and skew of each functional clock at its registers
proc clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[lsearch -exact [get_property $clocks full_name] $clock] >= 0} {
            lappend pins $pin
        }
    }
    return $pins
}

if {$mode == "func"} {
    set report [open $out/clocks.txt w]
    foreach clock {clk_main clk_half clk_qtr} {
        set latest -1e9
        set earliest 1e9
        foreach pin [clock_pins $clock] {
            set arrival [get_property $pin arrival_max_rise]
            set latest [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
        }
        set line [format "%-9s insertion %.3f ns, skew %.3f ns" $clock $latest [expr {$latest - $earliest}]]
        puts $line
        puts $report $line
        if {$latest > 5.1 || $latest - $earliest > 0.8} {
            set failed 1
        }
    }

    # Crossing register pairs, by partition: launch and capture clock
    # arrivals of every worst path between clk_main and a divided clock
    foreach {from to} {clk_main clk_half clk_half clk_main clk_main clk_qtr clk_qtr clk_main} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -endpoint_path_count 1]
        set worst [dict create]
        foreach path $paths {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint_clock_pin]
            set where top
            regexp {^(u_beam\d)/} [get_full_name $end] -> where
            set launch [get_property $start arrival_max_rise]
            set capture [get_property $end arrival_max_rise]
            set skew [expr {abs($capture - $launch)}]
            if {![dict exists $worst $where] || $skew > [dict get $worst $where]} {
                dict set worst $where $skew
            }
        }
        foreach where [lsort [dict keys $worst]] {
            set line [format "crossing %s to %s in %s: skew %.3f ns" $from $to $where [dict get $worst $where]]
            puts $line
            puts $report $line
            if {[dict get $worst $where] > 0.8} {
                set failed 1
            }
        }
    }
    close $report
}

if {$failed} {
    puts "FLAT FAIL: $mode $corner"
    exit 1
}
puts "FLAT PASS: $mode $corner"
