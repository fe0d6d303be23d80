# Abstract of the placed partition for the top: the LEF, and a timing model
# at the corner that CORNER names, one corner a session
read_db $::env(OUT)/4_place.odb
read_liberty $::env(CORNER_STD_LIB)
foreach lib $::env(CORNER_MACRO_LIBS) { read_liberty $lib }
source flow/load.tcl
read_constraints $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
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
