source [file join [file dirname [info script]] setup.tcl]
set reports $::env(FLOW_REPORTS)

# EXTRACTED TIMING
# Routing moves the clock arrival at the SRAMs, so a few of their inputs lose the hold margin
# of the placed repair. They are mended here on the routed database, with extracted wires
# scaled for each corner as sign-off scales them, and setup paths are repaired to the routed
# margin.
extract_scene_parasitics $::env(FLOW_RC_RULES) $::env(FLOW_SPEF_OUT)
report_scenes $reports/eco_before.txt

# AREA RECOVERY
# Placement and repair size cells up on paths that met before routing, and the extracted wires
# show the slack that they leave, so cells are sized back down for area at every path that keeps
# the routed margin, and setup is repaired to that margin below. The pilot ring keeps its sizes,
# because the metal-only revision adds logic on its paths and needs their slack.
proc held_for_revision {block} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        foreach pattern $::revision_cells {
            if {[string match $pattern [$inst getName]]} { lappend held [$inst getName]; break }
        }
    }
    return $held
}
# CLOCK BALANCE
# The tree is balanced on the extracted wires ahead of the repair, and its new pad nets get the
# clock layers.
global_route -start_incremental
source [file join [file dirname [info script]] clock_balance.tcl]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
if {[info exists ::env(FLOW_ROUTE_HOOK)]} { source $::env(FLOW_ROUTE_HOOK) }

# REPAIR
set held [held_for_revision $block]
if {[llength $held]} { set_dont_touch $held }
repair_timing -recover_power $area_recovery_paths
if {[llength $held]} { unset_dont_touch $held }
repair_design -slew_margin $routed_electrical_margin -cap_margin $routed_electrical_margin
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup -setup_margin $routed_setup_margin
detailed_placement
global_route -end_incremental

# ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
if {[check_antennas -report_file $reports/eco_antenna.txt]} {
    repair_antennas $antenna_cell
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
    check_antennas -report_file $reports/eco_antenna.txt
}

# SECOND PASS
# A net that the repair buffered or resized is timed on its estimate until it is routed. One that
# runs round a macro came out at 0.93 ns of transition, and a pilot phase path that the setup
# repair left at the routed margin came back 70 ps under it once routed. The clock balance's new
# pads and moved leaves likewise read about 30 ps later once routed. So the block is extracted
# again, the tree is balanced once more on those wires, and any net still over a limit, or any
# path under the routed margin, is repaired and routed once more.
extract_scene_parasitics $::env(FLOW_RC_RULES) $::env(FLOW_SPEF_OUT)
report_check_types -max_slew -max_capacitance -violators > $reports/eco_second_pass.txt
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
set setup_short [expr {[sta::worst_slack -max] < $routed_setup_margin}]
puts "timing eco: second pass, worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
    electrical repair [expr {$electrical ? "yes" : "no"}], setup repair [expr {$setup_short ? "yes" : "no"}]"
global_route -start_incremental
source [file join [file dirname [info script]] clock_balance.tcl]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $clock_route_layers
if {[info exists ::env(FLOW_ROUTE_HOOK)]} { source $::env(FLOW_ROUTE_HOOK) }
if {$electrical} { repair_design -slew_margin $routed_electrical_margin -cap_margin $routed_electrical_margin }
repair_timing -hold -hold_margin $routed_hold_margin
if {$setup_short} { repair_timing -setup -setup_margin $routed_setup_margin }
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
report_scenes $reports/eco_after.txt

write_db $::env(FLOW_DB_OUT)
