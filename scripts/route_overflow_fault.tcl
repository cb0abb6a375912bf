foreach name {OVERFLOW_LOG OVERFLOW_TABLE OVERFLOW_LAYER OVERFLOW_EDGES OVERFLOW_TRACKS OVERFLOW_AREA FAULT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "fault: $name is not set"; exit 1 }
}
lassign $::env(OVERFLOW_AREA) area_x0 area_y0 area_x1 area_y1
set layer_allowed $::env(OVERFLOW_LAYER)
set edges_max $::env(OVERFLOW_EDGES)
set tracks_max $::env(OVERFLOW_TRACKS)

set in [open $::env(OVERFLOW_LOG)]
set log [split [read $in] \n]
close $in

# CLEAN TABLE
# Every row of each final congestion table is set to no overflow, so that each case below holds
# exactly the overflow that it adds. The first other layer with tracks takes the foreign edge.
set table 0
set other ""
set clean {}
foreach line $log {
    if {[string first $::env(OVERFLOW_TABLE) $line] >= 0} { set table 1 }
    if {$table && [regexp {^(\S+)(\s+[0-9]+\s+[0-9]+\s+[0-9.]+%)\s+[0-9]+\s*/\s*[0-9]+\s*/\s*[0-9]+$} [string trim $line] -> layer head]} {
        if {$layer eq "Total"} { set table 0 }
        if {$other eq "" && $layer ne $layer_allowed && $layer ne "Total" && [lindex $head 0] > 0} { set other $layer }
        set line "$layer$head  0 / 0 / 0"
    }
    lappend clean $line
}
if {$other eq ""} { puts "fault: no congestion table with a second routing layer in $::env(OVERFLOW_LOG)"; exit 1 }

# The clean log with the edges of rows ({layer tracks_over} each) in its tables, and an extra line
# after the first row if one is given.
proc write_log {path rows {extra ""}} {
    set out [open $path w]
    set table 0
    foreach line $::clean {
        if {[string first $::env(OVERFLOW_TABLE) $line] >= 0} { set table 1 }
        if {$table && [regexp {^(\S+)(\s+[0-9]+\s+[0-9]+\s+[0-9.]+%)\s+0 / 0 / 0$} [string trim $line] -> layer head]} {
            set count 0
            set over 0
            foreach row $rows {
                lassign $row row_layer row_over
                if {$row_layer eq $layer || $layer eq "Total"} { incr count; set over [expr {max($over, $row_over)}] }
            }
            set line "$layer$head  0 / $over / $count"
            if {$layer eq "Total"} { set table 0 }
            if {$extra ne "" && $layer ne "Total"} { append line \n$extra; set extra "" }
        }
        puts $out $line
    }
    close $out
}

# One edge over capacity, a vertical one across the allowed strip moved by dx um.
proc edge {over {dx 0}} {
    set capacity 10
    format "violation type: Vertical congestion\n\tsrcs: net:fault_net\n\tcomment: capacity:%d usage:%d congestion:%d\n\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer -" \
        $capacity [expr {$capacity + $over}] $over [expr {$::area_x0 + $dx}] $::area_y0 [expr {$::area_x1 + $dx}] $::area_y1
}

proc write_case {name expected rows report} {
    file mkdir $::env(FAULT_DIR)/$name
    write_log $::env(FAULT_DIR)/$name/route.log $rows
    if {$report ne "none"} {
        set out [open $::env(FAULT_DIR)/$name/route_congestion.rpt w]
        puts -nonewline $out $report
        close $out
    }
    puts $::cases "$name $expected"
}

# CASES
# Name, the verdict that must fail (none where the check must pass), table rows and report.
set cases [open $::env(FAULT_DIR)/cases.txt w]
set allowed [lrepeat $edges_max [list $layer_allowed $tracks_max]]
write_case clean none {} ""
write_case release none $allowed [join [lrepeat $edges_max [edge $tracks_max]] \n]
write_case one_edge_more edges [concat $allowed [list [list $layer_allowed $tracks_max]]] [join [lrepeat [expr {$edges_max + 1}] [edge $tracks_max]] \n]
write_case other_layer layers [list [list $other 1]] [edge 1]
write_case two_tracks tracks [list [list $layer_allowed [expr {$tracks_max + 1}]]] [edge [expr {$tracks_max + 1}]]
write_case outside_strip area [list [list $layer_allowed 1]] [edge 1 100.0]
write_case report_line report [list [list $layer_allowed 1]] "[edge 1]\nviolation type: congestion somewhere"
write_case no_report report [list [list $layer_allowed 1]] none
file mkdir $::env(FAULT_DIR)/log_line
write_log $::env(FAULT_DIR)/log_line/route.log {} "Metal9 about full"
close [open $::env(FAULT_DIR)/log_line/route_congestion.rpt w]
puts $cases "log_line table"
close $cases
