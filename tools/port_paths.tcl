# DESIGN
read_liberty $::env(PORT_PATHS_CELLS)
foreach ram $::env(PORT_PATHS_RAMS) { read_liberty $ram }
read_rtl -top tcr -include $::env(PORT_PATHS_INCLUDE) -define FUNCTIONAL {*}$::env(PORT_PATHS_RTL)
link_design tcr

# INPUTS THAT REACH AN OUTPUT
# Registers, macros and the clock gate end a path at their clocked arcs. The fan-in follows
# the elaborated text, so it may list more than the netlist would.
set found {}
foreach start [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $start is_port]} { lappend found [get_full_name $start] }
}
set out [open $::env(PORT_PATHS_OUT) w]
foreach name [lsort -unique $found] { puts $out $name }
close $out
