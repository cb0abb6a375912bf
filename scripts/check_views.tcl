set role $::env(CHECK_ROLE)
set label $::env(CHECK_LABEL)

# DESIGN
# The flat role times the routed block, the view role one instance of the timing view in a
# top of the block's ports, both under the same constraints.
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
if {$role eq "flat"} {
    read_db $::env(CHECK_DB)
} else {
    set in [open $::env(CHECK_NETLIST)]
    set declarations {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;\s*$} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*(wire|assign|sg13g2_|RM_IHPSG13_)} $line]} {
            break
        }
    }
    close $in
    if {![llength $declarations]} { error "no port declarations in $::env(CHECK_NETLIST)" }
    set top $::env(CHECK_WORK)/view_top.v
    set out [open $top w]
    puts $out "module view_top ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
    foreach port $declarations { puts $out "  [join [lrange $port 0 end-1]] [lindex $port 2];" }
    puts $out "  $::env(CHECK_CELL) block ([join [lmap port $declarations { format {.%s(%s)} [lindex $port 2] [lindex $port 2] }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $top
    link_design view_top
}

# CONSTRAINTS AND WIRES
# The constraints count port delays from the clock edge at the clock port in both roles: with
# the tree marked as unbuilt, at_mean_arrival names no reference register, which the view
# does not have. The clock is propagated as it is once the tree is built.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$role eq "flat"} { read_spef $::env(CHECK_SPEF) }

# VIEW TABLES
# Both roles read the view's output capacitance and its largest indexed load, so that each
# output is loaded up to the end of its own tables and never beyond, and the view role also
# reads its clock tree path tables, which the timer does not report as latency.
set in [open $::env(CHECK_VIEW_LIB)]
set liberty [split [read $in] \n]
close $in
set templates {}
set template ""
set own_capacitance {}
set clock_capacitance {}
set largest_load {}
set insertion_tables {}
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[get_full_name [get_property -object_type clock $clock sources]] }
set clock [lindex $clock_ports 0]
set pin ""
foreach line $liberty {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} continue
    if {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> index]} {
        dict set templates $template [split $index ,]
        set template ""
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { unset -nocomplain side edge }
    if {[regexp {^\s*rise_capacitance\s*:\s*([-\d.eE]+)} $line -> value]} { dict set own_capacitance $pin $value }
    if {[regexp {^\s*max_capacitance\s*:\s*([-\d.eE]+)} $line -> value]} { dict set largest_load $pin $value }
    if {$pin ne $clock} continue
    if {[regexp {^\s*(rise|fall)_capacitance\s*:\s*([-\d.eE]+)} $line -> edge value]} { dict set clock_capacitance $edge $value }
    if {[string match {*timing()*} $line]} { unset -nocomplain side }
    regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side
    if {[info exists side] && [regexp {cell_(rise|fall)\((\w+)\)} $line -> edge table]} continue
    if {[info exists side] && [info exists edge] && [regexp {values\("([^"]*)"} $line -> values]} {
        dict set insertion_tables "$side $edge" [list [dict get $templates $table] [split $values ,]]
        unset edge
    }
}
if {[dict size $insertion_tables] != 4} { error "the view holds [dict size $insertion_tables] clock tree path tables on $clock, not 4" }
if {[dict size $clock_capacitance] != 2} { error "the view gives $clock no rise and fall capacitance" }

proc interpolate {index values x} {
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# CLOCK PORT DRIVER
# The views are written without the constraints' driving cells, and the conditions below give
# the clock port an ideal edge. The driver that the constraints give every input is also put on
# the clock port, in conditions of its own.
set in [open $::env(CHECK_DRIVER_SDC)]
set driver {}
foreach line [split [read $in] \n] { regexp {^\s*set_driving_cell\s+(.*\S)\s+\[all_inputs\]\s*$} $line -> driver }
close $in
if {[lsearch -exact $driver -lib_cell] < 0} { error "$::env(CHECK_DRIVER_SDC) drives no input with a -lib_cell" }
set driver_cell [lindex $driver [lsearch -exact $driver -lib_cell]+1]
if {![llength [get_lib_cells -quiet */$driver_cell]]} { error "no library of this session holds $driver_cell" }
if {$role eq "view"} {
    puts [format "CLOCK %s: the view gives %s %.2f fF rising and %.2f fF falling, driven by %s in the driven conditions" \
        $label $clock [expr {1000 * [dict get $clock_capacitance rise]}] [expr {1000 * [dict get $clock_capacitance fall]}] $driver_cell]
}

# CONDITIONS
# Each condition sets the transition at the clock port and at every data input and the load on
# every output. Loads are external loads in pF, and "sdc" keeps the constraints' 10 fF (20 fF
# on the cfg outputs), so those conditions come before any other load is set. The loads fall
# between the views' index points and reach the largest indexed load. The transitions stay
# inside the tables' first three index points, where the chip's clock (150 ps limit) and data
# (0.5 ns limit) lie. Inputs are compared at the constraints' loads, outputs with ideal data
# inputs.
set loads {sdc 0.005 0.015 0.03 0.045 0.07 0.1 0.14 0.2 0.25 largest}
set data_slews {0 0.05 0.2 0.5}
set clock_slews {0 0.05 0.15}
set conditions {}
foreach clock_slew $clock_slews {
    foreach data_slew $data_slews { lappend conditions [list $clock_slew $data_slew sdc] }
}
foreach clock_slew $clock_slews {
    foreach load [lrange $loads 1 end] { lappend conditions [list $clock_slew 0 $load] }
}

# An input bounded only by set_max_delay -ignore_clock_latency (the reset) has no budget that a
# Liberty check can hold, since the view's check counts the clock latency inside the block. Both
# roles time its recovery against the clock port instead, with an input delay of 0.
set clock_name [get_property -object_type clock [lindex [all_clocks] 0] name]
foreach name $::env(CHECK_BOUNDED_INPUTS) {
    set port [get_ports $name]
    unset_path_exceptions -setup -from $port
    set_input_delay 0 -max -clock $clock_name $port
}
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] $clock]
set outputs [lmap port [all_outputs] { get_full_name $port }]

# PORT TIMING
# Worst setup and hold slack at each input, latest and earliest arrival of each edge at each
# output; a port without a path is recorded as untimed.
proc value {text} { expr {$text eq "" || ![string is double -strict $text] || abs($text) > 1e29 ? "untimed" : $text} }
set measured {}
proc measure_ports {tag data_slew load} {
    global measured data_inputs outputs largest_load own_capacitance
    set_input_transition $data_slew [get_ports $data_inputs]
    if {$load ne "sdc"} {
        foreach name $outputs {
            set most [expr {[dict get $largest_load $name] - [dict get $own_capacitance $name]}]
            set_load -pin_load [expr {$load eq "largest" ? $most : min($load, $most)}] [get_ports $name]
        }
    }
    if {$load eq "sdc"} {
        foreach name $data_inputs {
            set port [get_ports $name]
            if {$name in $::env(CHECK_BOUNDED_INPUTS)} {
                dict set measured [list $tag recovery $name] [value [get_property $port slack_max]]
                continue
            }
            dict set measured [list $tag setup $name] [value [get_property $port slack_max]]
            dict set measured [list $tag hold $name] [value [get_property $port slack_min]]
        }
    }
    if {$data_slew == 0} {
        foreach name $outputs {
            set port [get_ports $name]
            foreach edge {rise fall} {
                dict set measured [list $tag late "$name $edge"] [value [get_property $port arrival_max_$edge]]
                dict set measured [list $tag early "$name $edge"] [value [get_property $port arrival_min_$edge]]
            }
        }
    }
}
foreach condition $conditions {
    lassign $condition clock_slew data_slew load
    set_input_transition $clock_slew [get_ports $clock]
    measure_ports "clock $clock_slew data $data_slew load $load" $data_slew $load
}

# CLOCK INSERTION
# The view states the earliest and latest clock arrival at the registers without the
# constraints' derates, against the transition at the clock port. The flat block is read the
# same way, with the derates taken off once the ports are timed.
unset_timing_derate
foreach clock_slew $clock_slews {
    set tag "clock $clock_slew data 0 load sdc"
    if {$role eq "flat"} {
        set_input_transition $clock_slew [get_ports $clock]
        with_output_to_variable text { report_clock_latency -digits 5 }
        foreach edge {rise fall} {
            set at [string first "$edge -> $edge" $text]
            if {$at < 0 || ![regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} [string range $text $at end] -> early late]} {
                error "no $edge latency in report_clock_latency"
            }
            dict set measured [list $tag insertion "$clock min $edge"] $early
            dict set measured [list $tag insertion "$clock max $edge"] $late
        }
    } else {
        dict for {key table} $insertion_tables {
            dict set measured [list $tag insertion "$clock $key"] [format %.6f [interpolate {*}$table $clock_slew]]
        }
    }
}

# DRIVEN CLOCK PORT
# The same data transitions and loads with the constraints' driver on the clock port. They come
# last because the timer cannot take a driving cell off a port again, and the constraints' own
# derates and loads are set once more first. A Liberty pin is one lumped capacitance, while the
# flat block's driver sees the clock wire's resistance, so a large pin load reads later in the
# view than in the flat block at every port. The insertion is compared at ideal edges only,
# since the view states it from the pin's transition.
set_driving_cell {*}$driver [get_ports $clock]
set in [open $::env(CHECK_SDC)]
foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_(load|timing_derate)\s} $line]} { eval $line }
}
close $in
set driven_conditions {}
foreach data_slew $data_slews { lappend driven_conditions [list $driver_cell $data_slew sdc] }
foreach load [lrange $loads 1 end] { lappend driven_conditions [list $driver_cell 0 $load] }
foreach condition $driven_conditions {
    lassign $condition cell data_slew load
    measure_ports "clock $cell data $data_slew load $load" $data_slew $load
}
lappend conditions {*}$driven_conditions

# REPORT
set out [open $::env(CHECK_REPORT) w]
dict for {key value} $measured { puts $out [join [concat $key [list $value]] \t] }
close $out
puts "measured [dict size $measured] values in [llength $conditions] conditions for $label ($role)"
if {$role eq "flat"} { exit 0 }

# TOLERANCE
# Each quantity is compared with its pessimistic sign: a later late arrival, an earlier early
# arrival, a smaller setup, hold or recovery slack (a larger setup or hold time at the port), a
# later latest and an earlier earliest insertion. The bounds on either side are derived with
# their values in mk/views.mk.
set pessimistic_bound [expr {$::env(CHECK_PESSIMISTIC_PS) / 1000.0}]
set optimistic_bound [expr {$::env(CHECK_OPTIMISTIC_PS) / 1000.0}]

# COMPARISON
set failures 0
proc fail {message} {
    puts "FAIL views $::label: $message"
    incr ::failures
}
set flat {}
set in [open $::env(CHECK_AGAINST)]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    lassign $fields condition kind port value
    if {[llength $fields] != 4 || !([string is double -strict $value] || $value eq "untimed")} {
        fail "unparsed line in the flat report: $line"
        continue
    }
    dict set flat [list $condition $kind $port] $value
}
close $in
if {![dict size $flat]} { fail "the flat report is empty" }

set pessimistic_sign {late 1 early -1 setup -1 hold -1 recovery -1}
set table [open $::env(CHECK_TABLE) w]
puts $table [join {condition kind port flat view "view - flat ps" "pessimism ps"} \t]
set worst {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $measured]]] {
    lassign $key condition kind port
    set from_flat [expr {[dict exists $flat $key] ? [dict get $flat $key] : "missing"}]
    set from_view [expr {[dict exists $measured $key] ? [dict get $measured $key] : "missing"}]
    set where "$kind $port at $condition"
    set clock_edge [expr {[string is double -strict [lindex $condition 1]] ? "ideal" : "driven"}]
    if {[string is double -strict $from_flat] && [string is double -strict $from_view]} {
        set diff [expr {1000 * ($from_view - $from_flat)}]
        set sign [expr {$kind eq "insertion" ? ([string match "* max *" $port] ? 1 : -1) : [dict get $pessimistic_sign $kind]}]
        set pessimism [expr {$sign * $diff}]
        puts $table [join [list $condition $kind $port $from_flat $from_view [format %.2f $diff] [format %.2f $pessimism]] \t]
        foreach {side better} {pessimistic > optimistic <} {
            set entry [list $clock_edge $kind $side]
            if {![dict exists $worst $entry] || [expr "$pessimism $better [lindex [dict get $worst $entry] 0]"]} {
                dict set worst $entry [list $pessimism $where]
            }
        }
        if {$pessimism > 1000 * $pessimistic_bound} {
            fail "$kind pessimistic $where: view $from_view, flat $from_flat, [format %.2f $pessimism] ps over"
        } elseif {-$pessimism > 1000 * $optimistic_bound} {
            fail "$kind optimistic $where: view $from_view, flat $from_flat, [format %.2f [expr {-$pessimism}]] ps under"
        }
    } elseif {$from_flat eq "untimed" && $from_view eq "untimed"} {
        puts $table [join [list $condition $kind $port untimed untimed - -] \t]
    } else {
        puts $table [join [list $condition $kind $port $from_flat $from_view - -] \t]
        fail "$kind $where: view $from_view, flat $from_flat"
    }
}
close $table

# A positive figure is pessimistic, a negative one optimistic, at ideal and driven clock edges.
foreach entry [lsort [dict keys $worst]] {
    lassign $entry clock_edge kind side
    lassign [dict get $worst $entry] pessimism where
    puts [format "WORST %s %-6s %-9s %-11s %7.2f ps at %s" $label $clock_edge $kind $side $pessimism [lrange $where 1 end]]
}
set bounds "pessimistic [expr {1000 * $pessimistic_bound}] ps, optimistic [expr {1000 * $optimistic_bound}] ps"
if {$failures} {
    puts "FAIL views $label: $failures failures in [dict size $flat] values, $bounds"
} else {
    puts "PASS views $label: [dict size $flat] values in [llength $conditions] conditions within $bounds of the flat block"
}
exit [expr {$failures ? 1 : 0}]
