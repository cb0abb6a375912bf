source [file join [file dirname [info script]] setup.tcl]
set final $::env(FLOW_FINAL_DIR)
set reports $::env(FLOW_REPORTS)

# LAYOUT VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $final/$::env(FLOW_TOP).odb
write_def $final/$::env(FLOW_TOP).def
write_verilog $final/$::env(FLOW_TOP).v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final/$::env(FLOW_TOP)_power.v

# PARASITICS
extract_parasitics -ext_model_file $::env(FLOW_RC_RULES)
write_spef $final/$::env(FLOW_TOP).spef
read_spef $final/$::env(FLOW_TOP).spef

# REPORTS
report_scenes $reports/final_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_latency > $reports/final_latency.txt
report_design_area > $reports/final_area.txt

# CONSTRAINTS
foreach mode $::env(FLOW_MODES) { write_sdc -mode $mode $final/$::env(FLOW_TOP)_$mode.sdc }
