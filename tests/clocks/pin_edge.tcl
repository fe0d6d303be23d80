# The edge that the final top gives each partition clock pin at one corner,
# against the edge that the partition's views take there (CLOCK_PIN_EDGE of
# flow/beam_part.mk, read by flow/views.tcl). Fails on a pin whose edge is
# slower, on a missing pin or on an unparsed slew line.
#   DATABASE=build/lambro_dbf/6_final.odb SPEF=build/lambro_dbf/6_final_slow.spef
#   SDC=constraints/lambro_dbf_func.sdc LIBS="..." CORNER=slow EDGE="slow:0.130 typ:0.088 fast:0.065"
#   REPORT=file [DAMAGE=u_beam0/clk_half] openroad -exit -no_splash -threads 2 tests/clocks/pin_edge.tcl
# DAMAGE makes the driver of that pin's net an sg13g2_buf_1, to show the check failing.

proc fail {message} {
    puts "PIN EDGE FAIL $::env(CORNER): $message"
    exit 1
}

foreach name {DATABASE SPEF SDC LIBS CORNER EDGE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [concat $::env(DATABASE) $::env(SPEF) $::env(SDC) $::env(LIBS)] {
    if {![file exists $path]} { fail "missing $path" }
}
set edges [dict create {*}[string map {: " "} $::env(EDGE)]]
if {![dict exists $edges $::env(CORNER)]} { fail "EDGE gives no edge for $::env(CORNER)" }
set limit [dict get $edges $::env(CORNER)]

read_db $::env(DATABASE)
foreach lib $::env(LIBS) { read_liberty $lib }
if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $::env(DAMAGE)]
    if {$iterm eq "NULL"} { fail "no pin $::env(DAMAGE) to damage" }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            [$other getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
            puts "damage: [[$other getInst] getName] is now sg13g2_buf_1"
        }
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set pins [get_pins -quiet {u_beam*/clk_main u_beam*/clk_half}]
if {[llength $pins] != 8} { fail "found [llength $pins] partition clock pins, not 8" }
set lines [list "# Edge at each partition clock pin, $::env(CORNER) corner, written by tests/clocks/pin_edge.tcl" \
    "# from $::env(DATABASE) and $::env(SPEF); the partition's views take $limit ns (CLOCK_PIN_EDGE)" \
    [format "%-18s %8s %8s" pin rise_ns fall_ns]]
set worst 0.0
set misses {}
foreach pin [lsort [lmap pin $pins {get_full_name $pin}]] {
    utl::redirectStringBegin
    report_slews -digits 4 [get_pins $pin]
    set text [string trim [utl::redirectStringEnd]]
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        fail "unparsed slew line for $pin: '$text'"
    }
    set rise [expr {max($rise_min, $rise_max)}]
    set fall [expr {max($fall_min, $fall_max)}]
    lappend lines [format "%-18s %8.4f %8.4f" $pin $rise $fall]
    set worst [expr {max($worst, $rise, $fall)}]
    if {max($rise, $fall) > $limit + 0.0005} {
        lappend misses [format "%s %.4f ns" $pin [expr {max($rise, $fall)}]]
    }
}
lappend lines [format "worst %.4f ns against %.3f ns" $worst $limit]
set stream [open $::env(REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {[llength $misses]} { fail "[llength $misses] pins slower than the views' $limit ns: [join $misses {, }]" }
puts "PIN EDGE PASS $::env(CORNER): worst [format %.4f $worst] ns against $limit ns"
