# A damaged copy of the placed partition: one spare gate loses an input,
# one spare flop is clocked by clk_main, another joins a scan chain, and a
# group with registers within reach loses its flop
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc spares {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A pin of a dont_touch instance or net can't be disconnected (ODB-0369, ODB-0372)
proc detach {iterm} {
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch 1
    $inst setDoNotTouch $kept
}

# Floating input
set gate [lindex [spares $block sg13g2_nand2_1] 0]
detach [$gate findITerm A]

# Clocked spare flop
set flops [spares $block sg13g2_sdfrbpq_1]
set clocked [lindex $flops 0]
detach [$clocked findITerm CLK]
[$clocked findITerm CLK] connect [[$block findBTerm clk_main] getNet]

# Spare flop spliced into a chain ahead of a flop fed by another flop
set chained [lindex $flops 1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [string match spare_* [$inst getName]]} continue
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq "NULL"} continue
    set feeds [lmap iterm [$scan_net getITerms] {
        expr {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_sdfrbpq_1" ? 1 : 0}
    }]
    if {[lsearch $feeds 1] < 0} continue
    [$inst findITerm SCD] disconnect
    detach [$chained findITerm SCD]
    [$chained findITerm SCD] connect $scan_net
    set spliced [odb::dbNet_create $block spare_damage_scan]
    [$chained findITerm Q] connect $spliced
    [$inst findITerm SCD] connect $spliced
    break
}
# A group within reach of registers without its flop
set dropped [lindex $flops 2]
foreach iterm [$dropped getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { detach $iterm }
}
puts "dropping [$dropped getName]"
odb::dbInst_destroy $dropped
write_db $::env(DAMAGED)
