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

# PORT TIMING
# Worst setup and hold slack at each input, latest and earliest clock-to-output arrival at
# each output; a port without a path is recorded as untimed.
proc worst {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} { return {untimed untimed} }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_property $end arrival]]
}
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[get_full_name [get_property -object_type clock $clock sources]] }
set measured {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    dict set measured [list setup $name] [lindex [worst max -from $port] 0]
    dict set measured [list hold $name] [lindex [worst min -from $port] 0]
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    dict set measured [list late $name] [lindex [worst max -to $port] 1]
    dict set measured [list early $name] [lindex [worst min -to $port] 1]
}

# An input bounded only by set_max_delay -ignore_clock_latency (the reset) has no budget that a
# Liberty check can hold, since the view's check counts the clock latency inside the block. Both
# roles time its recovery against the clock port instead, with an input delay of 0.
set clock_name [get_property -object_type clock [lindex [all_clocks] 0] name]
foreach name $::env(CHECK_BOUNDED_INPUTS) {
    set port [get_ports $name]
    dict unset measured [list setup $name]
    unset_path_exceptions -setup -from $port
    set_input_delay 0 -max -clock $clock_name $port
    dict set measured [list recovery $name] [lindex [worst max -from $port] 0]
}

# CLOCK INSERTION
# The view states the earliest and latest clock arrival at the registers without the
# constraints' derates, on an ideal edge at the clock port. The flat block is read the same
# way, with the derates taken off once the ports are timed.
set clock [lindex $clock_ports 0]
if {$role eq "flat"} {
    unset_timing_derate
    with_output_to_variable text { report_clock_latency -digits 5 }
    foreach edge {rise fall} {
        set at [string first "$edge -> $edge" $text]
        if {$at < 0 || ![regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency\n} [string range $text $at end] -> early late]} {
            error "no $edge latency in report_clock_latency"
        }
        dict set measured [list insertion "$clock min $edge"] $early
        dict set measured [list insertion "$clock max $edge"] $late
    }
} else {
    set in [open [lindex $::env(CHECK_LIBS) 0]]
    set liberty [split [read $in] \n]
    close $in
    set templates {}
    set template ""
    set inside 0
    foreach line $liberty {
        if {[regexp {lu_table_template\((\w+)\)} $line -> template]} continue
        if {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> index]} {
            dict set templates $template [split $index ,]
            set template ""
        }
        if {[regexp "^\\s*pin\\(\"?$clock\"?\\)" $line]} { set inside 1; set depth 0 }
        if {!$inside} continue
        incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        if {[string match {*timing()*} $line]} { unset -nocomplain side }
        regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> side
        if {[regexp {cell_(rise|fall)\((\w+)\)} $line -> edge table]} continue
        if {[info exists side] && [info exists edge] && [regexp {values\("([^"]*)"} $line -> values]} {
            if {[lindex [dict get $templates $table] 0] != 0} { error "the $side clock tree path of $clock does not start at an ideal edge" }
            dict set measured [list insertion "$clock $side $edge"] [lindex [split $values ,] 0]
            unset edge
        }
        if {$depth <= 0 && [string first "\}" $line] >= 0} break
    }
}

# REPORT
set out [open $::env(CHECK_REPORT) w]
dict for {key value} $measured { puts $out [join [concat $key [list $value]] \t] }
close $out
puts "measured [dict size $measured] values for $label ($role)"
if {$role eq "flat"} { exit 0 }

# TOLERANCE
# The input checks and the clock tree path are tabulated against the transition at the port,
# which is ideal here (no driving cell), so they are read at the tables' first index and differ
# from the flat block only by the Liberty's rounding (0.01 ps). Clock-to-output is tabulated
# against the load, and the tables' linear interpolation between load points misses the curve
# of a driver behind its wire: the late views read up to 1.8 ps above the flat block at the
# slow corner on the release 1.2 base and up to 6.4 ps on the release 1.3 base, both on the
# pessimistic side. The tolerance is set by what the chip can absorb, a fifth of the 50 ps hold
# uncertainty. A view of another corner, or one written from the nominal parasitics, is off by
# 30 ps and more.
set tolerance 0.010

# COMPARISON
set failures 0
proc fail {message} {
    puts "FAIL views $::label: $message"
    incr ::failures
}
set flat {}
set in [open $::env(CHECK_AGAINST)]
while {[gets $in line] >= 0} {
    lassign [split $line \t] kind port value
    if {[llength [split $line \t]] != 3 || !([string is double -strict $value] || $value eq "untimed")} {
        fail "unparsed line in the flat report: $line"
        continue
    }
    dict set flat [list $kind $port] $value
}
close $in
if {![dict size $flat]} { fail "the flat report is empty" }

puts [format "%-9s %-26s %10s %10s %9s" kind port flat view "diff ps"]
set worst {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $measured]]] {
    lassign $key kind port
    set from_flat [expr {[dict exists $flat $key] ? [dict get $flat $key] : "missing"}]
    set from_view [expr {[dict exists $measured $key] ? [dict get $measured $key] : "missing"}]
    if {[string is double -strict $from_flat] && [string is double -strict $from_view]} {
        set diff [expr {$from_view - $from_flat}]
        set shown [format %.2f [expr {1000 * $diff}]]
        if {![dict exists $worst $kind] || abs($diff) > abs([lindex [dict get $worst $kind] 0])} { dict set worst $kind [list $diff $port] }
        if {abs($diff) > $tolerance} { fail "$kind $port: view $from_view, flat $from_flat, off by $shown ps" }
    } elseif {$from_flat eq "untimed" && $from_view eq "untimed"} {
        set shown untimed
    } else {
        set shown -
        fail "$kind $port: view $from_view, flat $from_flat"
    }
    puts [format "%-9s %-26s %10s %10s %9s" $kind $port $from_flat $from_view $shown]
}
dict for {kind entry} $worst {
    lassign $entry diff port
    puts [format "WORST %s %-9s %7.2f ps at %s" $label $kind [expr {1000 * $diff}] $port]
}
if {$failures} {
    puts "FAIL views $label: $failures failures in [dict size $flat] values, tolerance [expr {1000 * $tolerance}] ps"
} else {
    puts "PASS views $label: [dict size $flat] values within [expr {1000 * $tolerance}] ps of the flat block"
}
exit [expr {$failures ? 1 : 0}]
