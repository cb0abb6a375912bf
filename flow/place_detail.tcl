source [file join [file dirname [info script]] setup.tcl]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
# The placed stage fails on an unconstrained endpoint, an unclocked register, a timing loop or
# an unconnected supply.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
    error "timing setup: unconstrained endpoints, unclocked registers or loops"
}
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_worst_slack -max > $reports/place_wns.txt
report_tns >> $reports/place_wns.txt
report_worst_slack -min >> $reports/place_wns.txt
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# RESULTS
write_db $::env(FLOW_DB_OUT)
write_def $::env(FLOW_DEF_OUT)
write_verilog $::env(FLOW_NETLIST_OUT)
