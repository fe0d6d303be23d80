# A damaged copy of the placed partition: clk_main moved to the north edge
# and the weight macro flipped so that its pins face north
read_db build/beam_part/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

set clock [$block findBTerm clk_main]
set box [[lindex [$clock getBPins] 0] getBBox]
place_pin -pin_name clk_main -layer Metal4 -pin_size {0.2 0.8} -force_to_die_boundary \
    -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$die yMax] / 1000.0}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}
write_db build/floorplan_bad/4_place.odb
