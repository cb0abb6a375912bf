source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
set reports $::env(FLOW_REPORTS)

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(FLOW_RC_RULES)
write_spef $::env(FLOW_SPEF_OUT)
read_spef $::env(FLOW_SPEF_OUT)
report_scenes $reports/eco_timing_before.txt

# REPAIR AREA
# Repair may change only the cells on the nets that the ECO touched, and buffer only those
# nets, so that the rest of the block keeps its signed-off cells and wires. The flags that the
# base set (clock and scan enable trees, spares) come back afterwards.
set touched {}
set file [open $::env(FLOW_ECO_NETS)]
foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    lappend touched $net
}
close $file
set kept_insts [lmap inst [$block getInsts] { if {[$inst isDoNotTouch]} { set inst } else continue }]
set kept_nets [lmap net [$block getNets] { if {[$net isDoNotTouch]} { set net } else continue }]
set free [dict create]
foreach net $touched {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} { dict set free $inst 1 }
    }
}
foreach inst [$block getInsts] { if {![dict exists $free $inst]} { $inst setDoNotTouch 1 } }
set free_nets [dict create]
foreach net $touched { dict set free_nets $net 1 }
foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}
puts "eco timing: [dict size $free] cells on [llength $touched] nets may change"

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]] }

# REPAIR
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $routed_electrical_margin
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

# LEGALIZE
# New and resized cells find legal sites; every other cell is locked for the legalizer.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
check_placement -verbose
set added 0
set moved 0
foreach inst $changed {
    set name [$inst getName]
    if {![dict exists $before $name]} { incr added; continue }
    lassign [dict get $before $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} { incr moved }
}
puts "eco timing: [llength $changed] cells changed, $added of them added, $moved moved"

# ROUTE
set rerouted [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set rerouted $net 1
    }
}
foreach net [dict keys $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/eco_timing_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
if {[check_antennas -report_file $reports/eco_timing_antenna.txt]} {
    repair_antennas $antenna_cell
    detailed_route -output_drc $reports/eco_timing_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
    check_antennas -report_file $reports/eco_timing_antenna.txt
}

# FLAGS OF THE BASE
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst $kept_insts { $inst setDoNotTouch 1 }
foreach net $kept_nets { $net setDoNotTouch 1 }

set out [open $reports/eco_timing.txt w]
puts $out "cells_changed [llength $changed]\ncells_added $added\ncells_moved $moved\nnets_rerouted [dict size $rerouted]"
close $out
write_db $::env(FLOW_DB_OUT)
