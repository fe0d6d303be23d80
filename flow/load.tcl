# Libraries and shared steps of the OpenROAD stages

proc read_timing_libraries {} {
    read_liberty $::env(STD_LIB_SLOW)
    foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty $lib }
}

proc load_netlist {netlist} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STD_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_timing_libraries
    read_verilog $netlist
    link_design $::env(DESIGN)
}

proc load_database {database} {
    read_db $database
    read_timing_libraries
}

# A constraint that matches nothing is only a warning in OpenSTA, so we
# capture the messages and stop on any warning.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "read_sdc $sdc: $message"
    }
    foreach line [split $log "\n"] {
        if {[regexp {WARNING STA-[0-9]+} $line]} {
            error "$sdc: $line"
        }
    }
}

# A slew limit of our own, tighter than the Liberty views' default, for
# repair only: at the top, nets of several millimetres were buffered to
# slews of 1 to 2 ns, within the default of 2.5 ns, and the partitions'
# views are characterized for sharp edges at their pins
proc flow_limits {} {
    if {[info exists ::env(MAX_SLEW)] && $::env(MAX_SLEW) ne ""} {
        set_max_transition $::env(MAX_SLEW) [current_design]
    }
}

# Parasitics whose every node the reader can place. It only warns
# (STA-1652) on a node that names no pin of the design, such as a net
# named like an instance, and that net would then be timed without wires.
proc read_parasitics {spef {corner ""}} {
    utl::teeStringBegin
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set failed [catch {read_spef {*}$scope $spef} message]
    set log [utl::teeStringEnd]
    if {$failed} { error "read_spef $spef: $message" }
    if {[string first "STA-1652" $log] >= 0} {
        error "$spef names nodes that are not in the design"
    }
}

proc apply_settings {} {
    set_thread_count $::env(THREADS)
    set_dont_use $::env(DONT_USE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc routing_settings {} {
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.05
}
