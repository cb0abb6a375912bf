# Spare gates for the functional ECO sit in the pilot ring channel next to the arbiter. They
# start at the arbiter's mean x in the middle of the channel, and the detailed placer spreads
# them into free sites. Each has its own tie-low cell on its inputs, and all are dont_touch.
set arbiter {}
foreach inst [$block getInsts] {
    if {[string match $spare_site [$inst getName]] && ![[$inst getMaster] isBlock]} { lappend arbiter $inst }
}
if {![llength $arbiter]} { error "no cells match $spare_site" }
set sum_x 0
foreach inst $arbiter { incr sum_x [lindex [$inst getLocation] 0] }
set channel_bottom [[[find_macro $block [lindex $pilot_banks 2]] getBBox] yMax]
set channel_top [[[find_macro $block [lindex $pilot_banks 0]] getBBox] yMin]
set spare_x [expr {$sum_x / [llength $arbiter]}]
set spare_y [expr {($channel_bottom + $channel_top) / 2}]

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set index 0
foreach {cell count} $spare_cells {
    set master [[ord::get_db] findMaster $cell]
    for {set i 0} {$i < $count} {incr i} {
        set spare [odb::dbInst_create $block $master spare_$index]
        set tie [odb::dbInst_create $block $tie_master spare_tie_$index]
        set tie_net [odb::dbNet_create $block spare_low_$index]
        [$tie findITerm L_LO] connect $tie_net
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        foreach inst [list $spare $tie] {
            $inst setLocation $spare_x $spare_y
            $inst setPlacementStatus PLACED
        }
        set_dont_touch [get_cells [list spare_$index spare_tie_$index]]
        incr index
    }
}
global_connect
puts "spares: $index gates near ([expr {$spare_x / [$block getDbUnitsPerMicron]}], [expr {$spare_y / [$block getDbUnitsPerMicron]}])"
