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

proc apply_settings {} {
    set_thread_count $::env(THREADS)
    set_dont_use $::env(DONT_USE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc routing_settings {} {
    set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) 0.05
}
