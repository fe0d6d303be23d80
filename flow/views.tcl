# Views of the routed partition for the top: a timing model at the corner
# that CORNER names, one corner a session, and the LEF abstract
source flow/load.tcl
# An earlier database can stand in for trials of the top; its wires are
# then estimated from placement
set source [expr {[info exists ::env(VIEWS_SOURCE)] ? $::env(VIEWS_SOURCE) : "6_final"}]
read_db $::env(OUT)/$source.odb
read_liberty $::env(CORNER_STD_LIB)
foreach lib $::env(CORNER_MACRO_LIBS) { read_liberty $lib }
set_thread_count $::env(THREADS)

# The model would count the clock pins' driving cell into every arc, and
# the source latency that the partition was closed against, while the top
# times its own drivers and tree. Both are left out of the model's copy of
# the constraints.
set stream [open $::env(SDC_FUNC)]
set text [read $stream]
close $stream
set kept {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(set_driving_cell|set_clock_latency -source)} $line]} continue
    lappend kept $line
}
# In their place the clock pins take the edge that the top's trunk gives
# them at this corner (CLOCK_PIN_EDGE, on CLOCK_PORTS), which the scalar arcs and the mean
# latencies below then include: with the ideal edge of release 2.0's views
# the partition's registers came about 0.05 ns later in flat timing than
# its views said (design review R2-10)
if {[info exists ::env(CLOCK_PIN_EDGE)] && $::env(CLOCK_PIN_EDGE) ne ""} {
    set edges [dict create {*}[string map {: " "} $::env(CLOCK_PIN_EDGE)]]
    if {![dict exists $edges $::env(CORNER)]} { error "CLOCK_PIN_EDGE gives no edge for $::env(CORNER)" }
    lappend kept "set_input_transition [dict get $edges $::env(CORNER)] \[get_ports {$::env(CLOCK_PORTS)}\]"
}
set sdc $::env(OUT)/reports/views/model_$::env(CORNER).sdc
file mkdir [file dirname $sdc]
set stream [open $sdc w]
puts $stream [join $kept "\n"]
close $stream

set ::clock_tree_built 1
read_constraints $sdc
if {$source eq "6_final"} {
    # The corner's copy that the final stage scaled; typical is nominal
    set suffix [expr {$::env(CORNER) eq "typ" ? "" : "_$::env(CORNER)"}]
    read_parasitics $::env(OUT)/6_final$suffix.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
}
read_constraints $sdc

# The count of the partition's registers on each clock and their mean
# latency from its clock pin at this corner, in ns, one line "clock count
# mean" each: the top's repair places the whole block's mean clock arrival,
# which flat timing counts port budgets from, with it (flow/flat_reference.tcl)
set stream [open $::env(OUT)/$::env(DESIGN)_$::env(CORNER).latency w]
puts $stream "# Written by flow/views.tcl: clock, registers, mean latency from the clock pin in ns ($::env(CORNER))"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} { error "no single mean arrival of $clock at $::env(CORNER)" }
    puts $stream [format "%s %d %.6f" $name [dict size $pins] [expr {[lindex [dict values $means] 0] * 1e9}]]
}
close $stream
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) \
    $::env(OUT)/$::env(DESIGN)_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
    # Every layer the partition uses is blocked whole, so the top routes
    # around it. TopMetal1 holds only the partition's supply pins, so its
    # blockage is dropped: the top's straps must reach those pins by TopVia2.
    set lef $::env(OUT)/$::env(DESIGN).lef
    write_abstract_lef -bloat_occupied_layers $lef
    set stream [open $lef]
    set text [read $stream]
    close $stream
    regsub {\n *LAYER TopMetal1 ;\n *RECT [^\n]*;(?=\n *END\n)} $text "" text
    set stream [open $lef w]
    puts -nonewline $stream $text
    close $stream
}
