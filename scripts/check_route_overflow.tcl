foreach name {OVERFLOW_REPORT OVERFLOW_LOG OVERFLOW_TABLE OVERFLOW_LAYER OVERFLOW_EDGES OVERFLOW_TRACKS OVERFLOW_AREA} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL route_overflow setup: $name is not set"; exit 1 }
}
set failures 0
proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] route_overflow $item: $detail"
    if {!$ok} { incr ::failures }
}
lassign $::env(OVERFLOW_AREA) area_x0 area_y0 area_x1 area_y1
set layer_allowed $::env(OVERFLOW_LAYER)
set edges_max $::env(OVERFLOW_EDGES)
set tracks_max $::env(OVERFLOW_TRACKS)

# CONGESTION TABLE
# The route log's last final congestion table, with one row a layer: resource, demand, usage
# and the largest horizontal and vertical overflow and the number of edges over capacity.
set number {[0-9]+}
set table [dict create]
set table_faults {}
if {![file readable $::env(OVERFLOW_LOG)]} {
    lappend table_faults "no route log $::env(OVERFLOW_LOG)"
} else {
    set in [open $::env(OVERFLOW_LOG)]
    set lines [split [read $in] \n]
    close $in
    set start -1
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {[string first $::env(OVERFLOW_TABLE) [lindex $lines $index]] >= 0} { set start $index }
    }
    if {$start < 0} { lappend table_faults "no line with $::env(OVERFLOW_TABLE) in $::env(OVERFLOW_LOG)" }
    set closed 0
    for {set index [expr {$start + 1}]} {$start >= 0 && $index < [llength $lines]} {incr index} {
        set line [string trim [lindex $lines $index]]
        if {$line eq "" && ![dict size $table]} continue
        if {[regexp {^Layer\s+Resource\s+Demand} $line] || [regexp {^-+$} $line]} continue
        if {[regexp "^(\\S+)\\s+($number)\\s+($number)\\s+(\[0-9.\]+)%\\s+($number)\\s*/\\s*($number)\\s*/\\s*($number)$" $line \
                -> layer resource demand usage max_h max_v total]} {
            if {$layer eq "Total"} { set closed 1; break }
            dict set table $layer [list [expr {max($max_h, $max_v)}] $total]
            continue
        }
        lappend table_faults "log line [expr {$index + 1}] not understood: $line"
        break
    }
    if {$start >= 0 && !$closed && ![llength $table_faults]} { lappend table_faults "the table in $::env(OVERFLOW_LOG) has no Total row" }
}
set table_edges 0
foreach layer [dict keys $table] { incr table_edges [lindex [dict get $table $layer] 1] }
set detail_table "[dict size $table] layers, $table_edges edges over capacity in $::env(OVERFLOW_LOG)"
if {[llength $table_faults]} { set detail_table [join [lrange $table_faults 0 2] ", "] }
verdict [expr {[dict size $table] && ![llength $table_faults]}] table $detail_table

# CONGESTION REPORT
# Four lines an edge over capacity: its direction, the nets through it, capacity and usage in
# tracks, and the gcell. The router writes no report where nothing overflows, so a missing report
# passes only beside a table of zeros.
set edges {}
set report_faults {}
set report $::env(OVERFLOW_REPORT)
if {![file exists $report]} {
    if {![dict size $table]} {
        lappend report_faults "no report $report and no table to stand for it"
    } elseif {$table_edges} {
        lappend report_faults "no report $report beside $table_edges edges in the log"
    }
} else {
    set in [open $report]
    set lines [split [read $in] \n]
    close $in
    set expect type
    set real {-?[0-9.]+}
    set bad ""
    for {set index 0} {$index < [llength $lines] && $bad eq ""} {incr index} {
        set line [string trim [lindex $lines $index]]
        if {$line eq ""} continue
        set ok 0
        switch $expect {
            type {
                set ok [regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]
                set next srcs
            }
            srcs {
                set ok [regexp {^srcs:( net:\S+)*$} $line]
                set next comment
            }
            comment {
                set ok [expr {[regexp "^comment: capacity:($number) usage:($number) congestion:($number)$" $line -> capacity usage over]
                              && $usage - $capacity == $over}]
                set next bbox
            }
            bbox {
                set ok [regexp "^bbox = \\(($real), ($real)\\) - \\(($real), ($real)\\) on Layer (\\S+)$" $line -> x0 y0 x1 y1 layer]
                if {$ok} { lappend edges [list $capacity $usage $over $x0 $y0 $x1 $y1 $layer] }
                set next type
            }
        }
        if {$ok} { set expect $next } else { set bad "line [expr {$index + 1}] not understood: $line" }
    }
    if {$bad ne ""} { lappend report_faults $bad } elseif {$expect ne "type"} { lappend report_faults "the report ends inside an edge" }
}
set detail_report [expr {[file exists $report] ? "[llength $edges] edges over capacity in $report" : "no report, as the table reads no overflow"}]
if {[llength $report_faults]} { set detail_report [join [lrange $report_faults 0 2] ", "] }
verdict [expr {![llength $report_faults]}] report $detail_report

# EDGES AGAINST RELEASE 1.5
# The layer of an edge comes from the table, since the report names none.
set edge_count [llength $edges]
verdict [expr {$edge_count <= $edges_max && $edge_count == $table_edges}] edges \
    "$edge_count in the report and $table_edges in the log, at most $edges_max"

set other_layers {}
dict for {layer row} $table {
    if {$layer ne $layer_allowed && [lindex $row 1]} { lappend other_layers "$layer [lindex $row 1]" }
}
foreach edge $edges {
    set layer [lindex $edge end]
    if {$layer ne "-" && $layer ne $layer_allowed} { lappend other_layers "$layer in the report" }
}
set allowed_edges [expr {[dict exists $table $layer_allowed] ? [lindex [dict get $table $layer_allowed] 1] : 0}]
verdict [expr {![llength $other_layers]}] layers "$layer_allowed $allowed_edges edges, other layers [expr {[llength $other_layers] ? [join [lrange $other_layers 0 3] ", "] : "none"}]"

set worst 0
foreach edge $edges { set worst [expr {max($worst, [lindex $edge 2])}] }
dict for {layer row} $table { set worst [expr {max($worst, [lindex $row 0])}] }
verdict [expr {$worst <= $tracks_max}] tracks "largest overflow $worst tracks on one edge, at most $tracks_max"

set outside {}
set margin 1e-6
foreach edge $edges {
    lassign $edge capacity usage over x0 y0 x1 y1
    if {$x0 < $area_x0 - $margin || $y0 < $area_y0 - $margin || $x1 > $area_x1 + $margin || $y1 > $area_y1 + $margin} {
        lappend outside "($x0 $y0) ($x1 $y1)"
    }
}
verdict [expr {![llength $outside]}] area \
    "[llength $outside] edges outside x $area_x0 to $area_x1 um, y $area_y0 to $area_y1 um[expr {[llength $outside] ? ": [join [lrange $outside 0 3] ", "]" : ""}]"

puts [expr {$failures ? "ROUTE OVERFLOW CHECK FAILED: $failures items" : "ROUTE OVERFLOW CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
