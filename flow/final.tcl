source [file join [file dirname [info script]] setup.tcl]
set final $::env(FLOW_FINAL_DIR)
set reports $::env(FLOW_REPORTS)

# LAYOUT VIEWS
write_db $final/$::env(FLOW_TOP).odb
write_def $final/$::env(FLOW_TOP).def
write_verilog $final/$::env(FLOW_TOP).v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final/$::env(FLOW_TOP)_power.v

# PARASITICS
extract_scene_parasitics $::env(FLOW_RC_RULES) $final/$::env(FLOW_TOP).spef

# REPORTS
report_scenes $reports/final_slack.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_latency > $reports/final_latency.txt
report_design_area > $reports/final_area.txt

# WORST ENDPOINTS
# The worst endpoints of each mode, setup at the slow corner and hold at the fast one, one row
# each, for the comparison with sign-off. With ends given, every one of them.
proc report_worst_endpoints {file {ends {}}} {
    set count [expr {[llength $ends] ? [llength $ends] : 20}]
    set out [open $file w]
    puts $out [join {mode corner check role slack_ns endpoint startpoint} \t]
    foreach mode $::env(FLOW_MODES) {
        foreach {side check corner} {max setup slow min hold fast} {
            set options [list -path_delay $side -scenes ${mode}_$corner -group_path_count $count -endpoint_path_count 1]
            if {[llength $ends]} { lappend options -to $ends }
            set rows {}
            foreach end [find_timing_paths {*}$options] {
                lappend rows [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
                    [get_full_name [get_property $end startpoint]] [string map {" " _} [$end check_role]]]
            }
            foreach row [lrange [lsort -real -index 0 $rows] 0 $count-1] {
                lassign $row slack endpoint startpoint role
                puts $out [join [list $mode $corner $check $role [format %.4f $slack] $endpoint $startpoint] \t]
            }
        }
    }
    close $out
}
report_worst_endpoints $reports/final_paths.txt

# The output ports, whose budgets the flow times apart from sign-off's timer
report_worst_endpoints $reports/final_ports.txt [all_outputs]

# The same endpoints on the nominal extraction in every scene, as the flow timed them before the
# corner scales
read_spef $final/$::env(FLOW_TOP).spef
report_worst_endpoints $reports/final_paths_nominal.txt

# CONSTRAINTS
# As the flow timed them, one file a mode and corner
dict for {scene mode} $scene_modes { write_sdc -mode $scene $final/$::env(FLOW_TOP)_$scene.sdc }
