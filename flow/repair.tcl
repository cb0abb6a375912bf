source [file join [file dirname [info script]] setup.tcl]
set reports $::env(FLOW_REPORTS)

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which exists only now.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_scenes $reports/repair_before.txt

# DESIGN REPAIR
repair_design -slew_margin $placed_slew_margin

# TIMING REPAIR
# Setup at the slow corner and hold at both corners, in both modes. The SRAM inputs need hold
# time of up to 0.97 ns at the slow corner and lose it first to wire and derates, so hold is
# repaired with 0.1 ns in hand.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scenes $reports/repair_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/repair_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/repair_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.txt
report_design_area > $reports/repair_area.txt

write_db $::env(FLOW_DB_OUT)
write_def $::env(FLOW_DEF_OUT)
