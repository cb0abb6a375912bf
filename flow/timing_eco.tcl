source [file join [file dirname [info script]] setup.tcl]
set reports $::env(FLOW_REPORTS)

# EXTRACTED TIMING
# Routing moves the clock arrival at the SRAMs, so a few of their inputs lose the hold margin
# of the placed repair. They are mended here on the routed database, with extracted wires
# scaled for each corner as sign-off scales them, and setup paths are repaired to the routed
# margin.
extract_scene_parasitics $::env(FLOW_RC_RULES) $::env(FLOW_SPEF_OUT)
report_scenes $reports/eco_before.txt

# REPAIR
global_route -start_incremental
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
# A net that the repair buffered is timed on its estimate until it is routed, and one that runs
# round a macro came out at 0.93 ns of transition, so the block is extracted again and any net
# still over a limit is repaired and routed once more.
extract_scene_parasitics $::env(FLOW_RC_RULES) $::env(FLOW_SPEF_OUT)
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_second_pass.txt
    global_route -start_incremental
    repair_design -slew_margin $routed_electrical_margin -cap_margin $routed_electrical_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
}
report_scenes $reports/eco_after.txt

write_db $::env(FLOW_DB_OUT)
