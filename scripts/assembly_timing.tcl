set role $::env(ASSEMBLY_ROLE)
set label $::env(ASSEMBLY_LABEL)
source $::env(ASSEMBLY_ARRANGEMENT)

proc fail {message} {
    puts "FAIL assembly-timing $::label: $message"
    incr ::failures
}
set failures 0

# DESIGN
# The view role links each instance to the block's timing view, the netlist role to the block's
# netlist, with the block's SPEF read once for each instance path.
foreach lib $::env(ASSEMBLY_LIBS) { read_liberty $lib }
if {$role eq "view"} {
    read_liberty $::env(ASSEMBLY_VIEW_LIB)
} else {
    read_verilog $::env(ASSEMBLY_BLOCK_NETLIST)
}
read_verilog $::env(ASSEMBLY_NETLIST)
link_design $top_module
foreach instance $instances {
    if {[get_property [get_cells $instance] ref_name] ne $block_cell} { error "$instance is not a $block_cell" }
}

# CONSTRAINTS AND WIRES
read_sdc $::env(ASSEMBLY_SDC)
set_propagated_clock [all_clocks]
if {$role eq "netlist"} {
    foreach instance $instances {
        if {$instance ni $::env(ASSEMBLY_MISSING_SPEF)} { read_spef -path $instance $::env(ASSEMBLY_BLOCK_SPEF) }
    }
}
read_spef $::env(ASSEMBLY_CHIP_SPEF)

# ANNOTATION
# Every driver with a load must have its wires: in the block, spare cells and unread SRAM
# outputs drive nothing, and every chip net comes from the chip's own file.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "unparsed line in report_parasitic_annotation: $line" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend bare $name
    }
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} { error "no count of partly annotated drivers" }
if {[llength $bare]} { fail "[llength $bare] drivers with loads have no wires, [lindex $bare 0] the first" }
if {$partial} { fail "$partial drivers have their wires only in part" }

# An input bounded only by set_max_delay -ignore_clock_latency (the reset) has no budget that a
# Liberty check can hold, so both roles time its recovery against the clock instead, as the
# views check does.
foreach instance $instances {
    foreach name $::env(ASSEMBLY_BOUNDED_INPUTS) {
        set port [get_ports [set ${instance}_prefix]$name]
        unset_path_exceptions -setup -from $port
        set_input_delay 0 -max -clock $chip_clock $port
    }
}

# PORT TIMING
# The chip ports are timed with ideal edges at the chip clock ports, then with the block's
# clock port driver on each of them, which comes last because the timer cannot take a driving
# cell off a port again. A Liberty pin is one lumped capacitance, while the netlist's driver
# sees the wire's resistance.
proc value {text} { expr {$text eq "" || ![string is double -strict $text] || abs($text) > 1e29 ? "untimed" : $text} }
set bounded {}
foreach instance $instances {
    foreach name $::env(ASSEMBLY_BOUNDED_INPUTS) { lappend bounded [set ${instance}_prefix]$name }
}
set measured {}
proc measure_ports {condition} {
    global measured bounded chip_clock_ports
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $chip_clock_ports} continue
        if {$name in $bounded} {
            dict set measured [list $condition recovery $name] [value [get_property $port slack_max]]
            continue
        }
        dict set measured [list $condition setup $name] [value [get_property $port slack_max]]
        dict set measured [list $condition hold $name] [value [get_property $port slack_min]]
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            dict set measured [list $condition late "$name $edge"] [value [get_property $port arrival_max_$edge]]
            dict set measured [list $condition early "$name $edge"] [value [get_property $port arrival_min_$edge]]
        }
    }
}
measure_ports "clock ideal"

# DRIVEN CLOCK PORTS
set in [open $::env(ASSEMBLY_CLOCK_DRIVER_SDC)]
set text [read $in]
close $in
foreach port $chip_clock_ports {
    set pattern [format {^set_driving_cell .*-lib_cell (\S+) .*\[get_ports \{%s\}\]$} $port]
    if {![regexp -line $pattern $text -> driver_cell]} { error "$::env(ASSEMBLY_CLOCK_DRIVER_SDC) gives $port no driver" }
}
if {$role eq "view"} {
    foreach pin [get_lib_pins */$block_cell/*] {
        if {![get_property $pin is_clock]} continue
        puts [format "CLOCK %s: the view gives %s %.2f fF, driven by %s at %s in the driven condition" $label [get_name $pin] \
            [expr {1000 * [get_property $pin capacitance]}] $driver_cell [join $chip_clock_ports { and }]]
    }
}
read_sdc $::env(ASSEMBLY_CLOCK_DRIVER_SDC)
measure_ports "clock $driver_cell"

set out [open $::env(ASSEMBLY_REPORT) w]
dict for {key value} $measured { puts $out [join [concat $key [list $value]] \t] }
close $out
puts "measured [dict size $measured] values for $label ($role)"
if {$role eq "netlist"} { exit [expr {$failures ? 1 : 0}] }

# COMPARISON
# The views check's signs and bounds: a later late arrival, an earlier early one and a smaller
# slack are pessimistic.
set pessimistic_bound [expr {$::env(VIEWS_PESSIMISTIC_PS) / 1000.0}]
set optimistic_bound [expr {$::env(VIEWS_OPTIMISTIC_PS) / 1000.0}]
set netlist {}
set in [open $::env(ASSEMBLY_AGAINST)]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    lassign $fields condition kind port value
    if {[llength $fields] != 4 || !([string is double -strict $value] || $value eq "untimed")} {
        fail "unparsed line in the netlist report: $line"
        continue
    }
    dict set netlist [list $condition $kind $port] $value
}
close $in
if {![dict size $netlist]} { fail "the netlist report is empty" }

set pessimistic_sign {late 1 early -1 setup -1 hold -1 recovery -1}
set table [open $::env(ASSEMBLY_TABLE) w]
puts $table [join {condition kind port netlist view "view - netlist ps" "pessimism ps"} \t]
set worst {}
foreach key [lsort -unique [concat [dict keys $netlist] [dict keys $measured]]] {
    lassign $key condition kind port
    set from_netlist [expr {[dict exists $netlist $key] ? [dict get $netlist $key] : "missing"}]
    set from_view [expr {[dict exists $measured $key] ? [dict get $measured $key] : "missing"}]
    set where "$port at $condition"
    set clock_edge [expr {$condition eq "clock ideal" ? "ideal" : "driven"}]
    if {[string is double -strict $from_netlist] && [string is double -strict $from_view]} {
        set diff [expr {1000 * ($from_view - $from_netlist)}]
        set pessimism [expr {[dict get $pessimistic_sign $kind] * $diff}]
        puts $table [join [list $condition $kind $port $from_netlist $from_view [format %.2f $diff] [format %.2f $pessimism]] \t]
        foreach {side better} {pessimistic > optimistic <} {
            set entry [list $clock_edge $kind $side]
            if {![dict exists $worst $entry] || [expr "$pessimism $better [lindex [dict get $worst $entry] 0]"]} {
                dict set worst $entry [list $pessimism $where]
            }
        }
        if {$pessimism > 1000 * $pessimistic_bound} {
            fail "$kind pessimistic $where: view $from_view, netlist $from_netlist, [format %.2f $pessimism] ps over"
        } elseif {-$pessimism > 1000 * $optimistic_bound} {
            fail "$kind optimistic $where: view $from_view, netlist $from_netlist, [format %.2f [expr {-$pessimism}]] ps under"
        }
    } elseif {$from_netlist eq "untimed" && $from_view eq "untimed"} {
        puts $table [join [list $condition $kind $port untimed untimed - -] \t]
    } else {
        puts $table [join [list $condition $kind $port $from_netlist $from_view - -] \t]
        fail "$kind $where: view $from_view, netlist $from_netlist"
    }
}
close $table

# A positive figure is pessimistic, a negative one optimistic, at ideal and driven clock edges.
foreach entry [lsort [dict keys $worst]] {
    lassign $entry clock_edge kind side
    lassign [dict get $worst $entry] pessimism where
    puts [format "WORST %s %-6s %-9s %-11s %7.2f ps at %s" $label $clock_edge $kind $side $pessimism $where]
}
set bounds "pessimistic $::env(VIEWS_PESSIMISTIC_PS) ps, optimistic $::env(VIEWS_OPTIMISTIC_PS) ps"
if {$failures} {
    puts "FAIL assembly-timing $label: $failures failures in [dict size $netlist] values, $bounds"
} else {
    puts "PASS assembly-timing $label: [dict size $netlist] chip port values of the views within $bounds of the netlists"
}
exit [expr {$failures ? 1 : 0}]
