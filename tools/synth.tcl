# Synthesis of the block for gatesyn, driven by mk/flow.mk through environment variables.

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units; macros last.
foreach lib $env(SYNTH_LIBERTY) { read_liberty $lib }
foreach lef $env(SYNTH_LEF) { read_lef $lef }

# Scan flops are swapped in after the floorplan, and clock gates are only instantiated.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -group 8
set_design_rules -same_polarity

# SOURCES
set includes {}
foreach dir $env(SYNTH_INCLUDE) { lappend includes -include $dir }
read_rtl -top $env(SYNTH_TOP) {*}$includes {*}$env(SYNTH_SOURCES)

# HIERARCHY
# Modules named by the flow keep their border, and their cells carry the instance path in the
# flat netlist, so that placement scripts and the functional ECO can find them.
if {[llength $env(SYNTH_KEEP_MODULES)]} { set_keep_hierarchy $env(SYNTH_KEEP_MODULES) }

# REGISTERS
# Registers keep their names and are never merged, so the replicated interval registers
# (mu_copy_*) stay one copy per multiplier group and sign-off can pair every register with the RTL.
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# The instantiated clock gates stay as written.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $env(SYNTH_STAGES)

# RESULTS
set reports $env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cell_usage.txt
write_register_record -flat $reports/registers.tsv
write_netlist -flat -paths $env(SYNTH_NETLIST)

# CELL COUNTS
# logic_cells leaves out macros, buffers and tie cells, as the sign-off figure does.
write_cell_counts -netlist $env(SYNTH_NETLIST) -top $env(SYNTH_TOP) $reports/counts.txt
set counts {cells 0 macros 0 buffers 0 ties 0 registers 0 clock_gates 0}
set area 0.0
set file [open $reports/counts.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count cell_area cell] && $cell ne "cells"} {
        dict incr counts cells $count
        switch -glob $cell {
            RM_*             { dict incr counts macros $count }
            sg13g2_buf_*     { dict incr counts buffers $count }
            sg13g2_tie*      { dict incr counts ties $count }
            sg13g2_*dfrbp*   { dict incr counts registers $count }
            sg13g2_*lgcp_*   { dict incr counts clock_gates $count }
        }
        if {![string match RM_* $cell]} { set area [expr {$area + $cell_area}] }
    }
}
close $file
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts macros] - [dict get $counts buffers] - [dict get $counts ties]}]
dict set counts cell_area_um2 [format %.0f $area]
set file [open $reports/synth_summary.txt w]
dict for {name value} $counts { puts $file "$name $value" }
close $file
