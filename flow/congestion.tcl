source [file join [file dirname [info script]] setup.tcl]

# GLOBAL ROUTE ESTIMATE
# A trial global route of the placed design gives the congestion at the channel mouths; the
# database is not saved.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.3
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt -allow_congestion -verbose
