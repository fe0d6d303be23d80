# The top's output ports against the whole block's clock arrival.
#
# Port budgets count from the register nearest the mean clock arrival. The
# top's session reads the partitions as views, so that mean is the top's own
# registers'; flat timing across the hierarchy counts the partitions'
# registers too, which sit later on the tree. Run 09, fast corner: flat
# reference u_beam3/u_control/start_main at 1.838 ns, while the top's repair
# saw scan_out[0] at +0.126 ns of hold and flat timing at -0.010 ns. A later
# reference leaves an output less hold, and an input more, so only the
# minimum output delays are moved.
#
# In the repair session only, each minimum output delay that counts from a
# reference pin grows by how far the whole block's mean lies after that pin
# (the larger of the two corners, and never less than zero), so that hold
# repair works against the flat reference. The whole block's mean is the
# top's registers' latencies with, for each partition instance, its
# registers' count and mean latency from its clock pin at that corner (from
# the partition's views stage, flow/views.tcl) added to the arrival at that
# pin. Sign-off's own constraints are unchanged.

# {clock {corner seconds}}: the whole block's mean arrival of each clock
proc flat_mean_arrivals {partition files} {
    set inside {}
    foreach file $files {
        if {![regexp {_([a-z]+)\.latency$} $file -> corner]} { error "flat_mean_arrivals: no corner in $file" }
        set stream [open $file]
        foreach line [split [read $stream] "\n"] {
            if {$line eq "" || [string index $line 0] eq "#"} continue
            if {[llength $line] != 3} { error "flat_mean_arrivals: $file: unreadable line '$line'" }
            lassign $line clock count mean
            dict set inside $clock $corner [list $count [expr {$mean * 1e-9}]]
        }
        close $stream
    }
    set instances [lmap inst [get_cells -hierarchical *] {
        if {[get_property $inst ref_name] ne $partition} continue
        get_full_name $inst
    }]
    if {![llength $instances]} { error "flat_mean_arrivals: no instance of $partition" }
    set found {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        lassign [::clock_arrival::measure $clock] name pins means
        if {![dict size $means]} continue
        set count [dict size $pins]
        set sums {}
        dict for {corner mean} $means { dict set sums $corner [expr {$mean * $count}] }
        if {[dict exists $inside $clock]} {
            foreach inst $instances {
                set pin [get_pins $inst/$clock]
                set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
                if {![dict exists $at $clock]} { error "flat_mean_arrivals: $clock does not reach $inst/$clock" }
                dict for {corner entry} [dict get $inside $clock] {
                    lassign $entry registers latency
                    if {![dict exists $sums $corner]} continue
                    if {![dict exists $at $clock $corner]} { error "flat_mean_arrivals: no $corner arrival at $inst/$clock" }
                    dict set sums $corner [expr {[dict get $sums $corner] + $registers * ([dict get $at $clock $corner] + $latency)}]
                }
                incr count [lindex [dict get $inside $clock [lindex [dict keys $means] 0]] 0]
            }
        }
        dict for {corner sum} $sums { dict set found $clock $corner [expr {$sum / $count}] }
    }
    return $found
}

# Moves the minimum output delays as above and prints each move; returns
# the number of ports moved. Each line's base value is kept from the first
# call, so that a later call, after the constraints are read again, moves
# from the constraints' own value.
proc flat_reference_outputs {partition files} {
    set means [flat_mean_arrivals $partition $files]
    set file [file join $::env(OUT) flat_reference.sdc]
    write_sdc -no_timestamp -digits 6 $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![info exists ::env(KEEP_FLAT_SDC)]} { file delete $file }
    set moved 0
    set seen {}
    foreach line [split [regsub -all {\\\n\s*} $text " "] "\n"] {
        if {![string match "set_output_delay *" $line] || ![regexp {\s-min(\s|$)} $line]} continue
        if {![regexp {^set_output_delay\s+(-?[0-9.eE+-]+)\s+(.*)$} $line -> value rest]} {
            error "flat_reference_outputs: unread line '$line'"
        }
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $rest -> clock]} {
            error "flat_reference_outputs: no clock in '$line'"
        }
        if {![string match "*-reference_pin *" $rest]} continue
        if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> reference]} {
            error "flat_reference_outputs: unread reference pin in '$line'"
        }
        if {![dict exists $means $clock]} { error "flat_reference_outputs: no mean arrival of $clock" }
        # Re-set without -add_delay, which left the value unchanged; each of
        # our output ports has one minimum delay, so nothing else is replaced
        set port [regsub {^.*\[get_ports \{([^\}]+)\}\]$} $rest {\1}]
        if {[dict exists $seen $port]} { error "flat_reference_outputs: $port has more than one minimum output delay" }
        dict set seen $port 1
        set rest [regsub { -add_delay} $rest ""]
        set key [list $clock $reference $rest]
        if {![info exists ::flat_reference_base($key)]} { set ::flat_reference_base($key) $value }
        set at [::clock_arrival::at_vertex [lindex [[get_pins $reference] vertices] 0] rise]
        set shift 0.0
        dict for {corner mean} [dict get $means $clock] {
            if {![dict exists $at $clock $corner]} { error "flat_reference_outputs: no $corner arrival at $reference" }
            set shift [expr {max($shift, ($mean - [dict get $at $clock $corner]) * 1e9)}]
        }
        # Hold at an output is required after the reference's arrival less
        # the minimum delay, so a later reference is a smaller minimum
        set target [expr {$::flat_reference_base($key) - $shift}]
        eval [list set_output_delay $target] $rest
        puts [format "flat_reference_outputs: %s against %s: minimum %.3f ns (base %.3f, flat mean %.3f ns later)" \
            $port $reference $target $::flat_reference_base($key) $shift]
        incr moved
    }
    return $moved
}
