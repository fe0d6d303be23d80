# Power grid of one level
source flow/load.tcl
load_database $::env(OUT)/2_floorplan.odb
set_thread_count $::env(THREADS)
set reports $::env(OUT)/reports/3_pdn
file mkdir $reports

# Supply nets; the SRAMs' array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$::env(GRID) eq "partition"} {
    # Rails, TopMetal1 straps as the partition's supply pins
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
    add_pdn_connect -grid core -layers {Metal1 TopMetal1}

    # The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross
    # each macro at a pitch that meets every pin segment.
    define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 1.0 -grid_over_boundary
    add_pdn_stripe -grid srams -layer Metal5 -width 1.6 -spacing 2.0 -pitch 12.0 -offset 4.0
    add_pdn_connect -grid srams -layers {Metal4 Metal5}
    add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
} else {
    # TopMetal2 straps over the whole die, fed from outside
    define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
    add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
    add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6

    # The strip's rails reach TopMetal2 through upright Metal4 stripes. The
    # partitions block Metal4, so these stop at the strip, while TopMetal1
    # stripes would run on over the partitions' own supply pins.
    add_pdn_stripe -grid core -layer Metal4 -width 2.2 -spacing 4.0 -pitch 75.6 -offset 13.6
    add_pdn_connect -grid core -layers {Metal1 Metal4}
    add_pdn_connect -grid core -layers {Metal4 TopMetal2}

    # TopMetal1 stripes in the channels between the partitions join every
    # TopMetal2 strap to the strip's grid. Their pitch is the partitions'.
    set block [ord::get_db_block]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
            lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
    }
    set edges [lsort -integer -index 0 $edges]
    set units [[$block getTech] getDbUnitsPerMicron]
    set pitch [expr {([lindex $edges 1 0] - [lindex $edges 0 0]) / double($units)}]
    set gap_centre [expr {([lindex $edges 0 1] + [lindex $edges 1 0]) / 2.0 / $units}]
    set offset [expr {$gap_centre - [[$block getCoreArea] xMin] / double($units) - 4.2}]
    add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch $pitch -offset $offset
    add_pdn_connect -grid core -layers {Metal4 TopMetal1}
    add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

    # Partitions meet the straps on their own TopMetal1 pins
    define_pdn_grid -name partitions -macro -cells $::env(PARTITION) -voltage_domains CORE -halo 0.0
    add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}
pdngen

# Every supply net must reach the macros' pins; cells are checked once placed
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $reports/$net.rpt
}
write_db $::env(OUT)/3_pdn.odb
