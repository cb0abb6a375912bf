source [file join [file dirname [info script]] setup.tcl]
set reports $::env(FLOW_REPORTS)

# GLOBAL ROUTE
# The stage stops here if any overflow is left.
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $reports/route_global_slack.txt

# ANTENNAS
repair_antennas $antenna_cell
check_antennas -report_file $reports/route_antenna_global.txt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
set antennas [check_antennas -report_file $reports/route_antenna.txt]
if {$antennas} {
    repair_antennas $antenna_cell
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer
    check_antennas -report_file $reports/route_antenna.txt
}

write_db $::env(FLOW_DB_OUT)
