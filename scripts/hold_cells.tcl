foreach name {HOLD_DEF HOLD_SPEF HOLD_SDC HOLD_LEFS HOLD_LIBS_slow HOLD_LIBS_fast HOLD_CONFIG HOLD_REPORT HOLD_LAYOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL setup: $name is not set"; exit 1 }
}
set corners {slow fast}
set modes {func shift}
set needed [list $::env(HOLD_DEF) $::env(HOLD_CONFIG)]
foreach corner $corners {
    lappend needed [file rootname $::env(HOLD_SPEF)]_$corner.spef
    foreach mode $modes { lappend needed $::env(HOLD_SDC)_${mode}_$corner.sdc }
}
foreach file $needed {
    if {![file readable $file]} { puts "FAIL setup: $file cannot be read"; exit 1 }
}
set failures {}
proc fail {item detail} {
    puts "FAIL $item: $detail"
    lappend ::failures "$item: $detail"
}

# LAYOUT AND TIMING
# Both modes at both corners in one session, each scene with the constraints that the flow
# wrote for it beside the layout and its corner's scaled parasitics, as the flow timed them
# when it repaired hold.
source $::env(HOLD_CONFIG)
foreach corner $corners { foreach lib $::env(HOLD_LIBS_$corner) { read_liberty $lib } }
foreach lef $::env(HOLD_LEFS) { read_lef $lef }
read_def $::env(HOLD_DEF)
set scenes {}
foreach mode $modes {
    foreach corner $corners {
        read_sdc -mode ${mode}_$corner $::env(HOLD_SDC)_${mode}_$corner.sdc
        lappend scenes ${mode}_$corner $corner
    }
}
foreach {scene corner} $scenes { define_scene $scene -mode $scene -liberty $::env(HOLD_LIBS_$corner) }
foreach {scene corner} $scenes { read_spef -corner $scene [file rootname $::env(HOLD_SPEF)]_$corner.spef }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ ""} $name }
proc area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}
}
proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] ne $direction} continue
        set iterm
    }
}

# HOLD CELLS
# The timing repair names every buffer and delay cell that it inserts for hold hold<N>, in
# each stage that repairs hold, and no other cell has that name.
set hold_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    if {[llength [signal_pins $inst INPUT]] != 1 || [llength [signal_pins $inst OUTPUT]] != 1} {
        fail cells "[$inst getName] ([[$inst getMaster] getName]) is not a buffer or delay cell"
        continue
    }
    lappend hold_cells $inst
}
if {![llength $hold_cells]} { fail cells "the layout has no hold cell named hold<N>" }

# ENDPOINTS
# A hold cell serves the endpoint of the worst hold path through its output, over both modes
# and corners. The endpoint is an SRAM input pin, a register or clock gate input, or an output
# port; anything else, or a cell with no hold path through it, cannot be classed.
set register_pins [dict create]
foreach pin [all_registers -data_pins] { dict set register_pins [get_full_name $pin] 1 }
foreach pin [all_registers -async_pins] { dict set register_pins [get_full_name $pin] 1 }
proc endpoint_class {pin} {
    if {[$pin is_top_level_port]} {
        if {[get_property $pin direction] eq "output"} { return [list "output port" port] }
        return {}
    }
    set master_name [get_property [$pin instance] ref_name]
    set master [[ord::get_db] findMaster $master_name]
    set port [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
    if {$master ne "NULL" && [$master isBlock]} { return [list "SRAM input" "$master_name $port"] }
    if {[dict exists $::register_pins [get_full_name $pin]] || $master_name eq $::clock_gate_cell} {
        return [list "register input" "$master_name $port"]
    }
    return {}
}
set served [dict create]
foreach inst $hold_cells {
    set output [lindex [signal_pins $inst OUTPUT] 0]
    set pin [get_pins [plain [$inst getName]]/[[$output getMTerm] getName]]
    set worst ""
    foreach {scene corner} $scenes {
        foreach path [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_property $path endpoint] $scene]
            }
        }
    }
    if {$worst eq ""} {
        fail endpoints "[$inst getName] has no hold path through it in any mode or corner"
        continue
    }
    lassign $worst slack endpoint scene
    set kind [endpoint_class $endpoint]
    if {![llength $kind]} {
        fail endpoints "[$inst getName] serves [get_full_name $endpoint], which is no SRAM input, register input or output port"
        continue
    }
    dict set served $inst [concat $kind [list [get_full_name $endpoint] $slack $scene]]
}

# REPORT
set report {}
proc para {text} { lappend ::report $text "" }
proc heading {text mark} { lappend ::report $text [string repeat $mark [string length $text]] "" }
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows { set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }] }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    lappend ::report $rule [string trimright [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "]] $rule
    foreach row $rows { lappend ::report [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]] }
    lappend ::report $rule ""
}

heading "Hold cells of [plain [$block getName]]" =
para "Layout: $::env(HOLD_LAYOUT) ([file normalize $::env(HOLD_DEF)]), with the parasitics and the flow's\
      constraints of each mode and corner beside it. Each hold cell is classed by the endpoint of the\
      worst hold path through its output over the func and shift modes at the slow and fast corners.\
      Areas are cell footprints in um2."

set classes {"SRAM input" "register input" "output port"}
set by_class [dict create]
foreach name $classes { dict set by_class $name [list 0 0.0 [dict create]] }
set by_pin [dict create]
set by_scene [dict create]
dict for {inst entry} $served {
    lassign $entry name pin endpoint slack scene
    lassign [dict get $by_class $name] count sum masters
    dict incr masters [[$inst getMaster] getName]
    dict set by_class $name [list [incr count] [expr {$sum + [area $inst]}] $masters]
    if {![dict exists $by_pin "$name/$pin"]} { dict set by_pin "$name/$pin" [list 0 0.0 1e9] }
    lassign [dict get $by_pin "$name/$pin"] count sum worst
    dict set by_pin "$name/$pin" [list [incr count] [expr {$sum + [area $inst]}] [expr {min($worst, $slack)}]]
    dict incr by_scene $scene
}
set total_area 0.0
set rows {}
foreach name $classes {
    lassign [dict get $by_class $name] count sum masters
    set total_area [expr {$total_area + $sum}]
    lappend rows [list $name $count [format %.1f $sum] \
        [join [lmap master [lsort [dict keys $masters]] { format "%s %d" [string map {sg13g2_ ""} $master] [dict get $masters $master] }] ", "]]
}
lappend rows [list total [dict size $served] [format %.1f $total_area] -]
heading "By endpoint class" -
para "[llength $hold_cells] hold cells, [dict size $served] of them classed. The worst path through a cell lies\
      in [join [lmap scene [lsort [dict keys $by_scene]] { format "%s for %d" $scene [dict get $by_scene $scene] }] ", "]."
table {Class Cells {Area (um2)} Masters} $rows

set rows {}
foreach key [lsort -dictionary [dict keys $by_pin]] {
    lassign [split $key /] name pin
    lassign [dict get $by_pin $key] count sum worst
    lappend rows [list $name $pin $count [format %.1f $sum] [format %.3f $worst]]
}
heading "By endpoint pin" -
para "Pins of a bus are counted together. The slack is the worst hold slack in ns of the paths through\
      the cells, at the scene where each cell's path is worst."
table {Class {Master and pin} Cells {Area (um2)} {Worst slack (ns)}} $rows

puts "hold cells: [llength $hold_cells] cells, [format %.0f $total_area] um2; [join [lmap name $classes {
    lassign [dict get $by_class $name] count sum
    format "%s %d (%.0f um2)" $name $count $sum
}] {, }]"

# CLOCK TREE AREA
# The clock network is walked from the port through every cell that is not a register, and
# each cell is grouped by its name as the clock analysis groups it: the designed top down to
# the taps, the pads, the clock gates, each gate's own tree and the tree builder's cells.
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] 1 }
set port_net [[$block findBTerm $clock_port] getNet]
set groups [dict create]
foreach name {top pads "builder trees" "gate trees" gates} { dict set groups $name {0 0.0} }
set queue [list $port_net ""]
set seen [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net upstream]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set label "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        if {[$master isBlock] || ([dict exists $register_clocks $label] && [$master getName] ne $clock_gate_cell)} continue
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        set name [plain [$inst getName]]
        if {[string match *_pad_* $name]} {
            set group pads
        } elseif {$net eq $port_net || [regexp {^clk_(root|trunk_|branch_|node_|tap_)} $name]} {
            set group top
        } elseif {[$master getName] eq $clock_gate_cell} {
            set group gates
        } elseif {[string match *_gclk_* $name] || $upstream eq $clock_gate_cell} {
            set group "gate trees"
        } else {
            set group "builder trees"
        }
        lassign [dict get $groups $group] count sum
        dict set groups $group [list [incr count] [expr {$sum + [area $inst]}]]
        foreach output [signal_pins $inst OUTPUT] {
            if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] [$master getName] }
        }
    }
}
set rows {}
set tree_area 0.0
dict for {name value} $groups {
    lassign $value count sum
    set tree_area [expr {$tree_area + $sum}]
    lappend rows [list $name $count [format %.1f $sum]]
}
lappend rows [list total [tcl::mathop::+ {*}[lmap value [dict values $groups] { lindex $value 0 }]] [format %.1f $tree_area]]
heading "Clock tree area" -
para "For comparison with the hold cells, the clock tree's cells by group: the designed top from the\
      pin to the taps, the pads ahead of taps and gates, the tree builder's trees below the taps, each\
      clock gate's own tree and the gates themselves."
table {Group Cells {Area (um2)}} $rows
puts "clock tree area: [join [lmap {name value} $groups { format "%s %d (%.0f um2)" $name {*}$value }] {, }]; total [format %.0f $tree_area] um2"

# VERDICT
# A failed count writes no report, so that no figure of it is taken for a result.
file delete -force $::env(HOLD_REPORT)
if {[llength $failures]} {
    puts "HOLD CELLS FAILED: [llength $failures] items, no report written"
    exit 1
}
file mkdir [file dirname $::env(HOLD_REPORT)]
set file [open $::env(HOLD_REPORT) w]
puts $file [join $report \n]
close $file
puts "hold cells written to $::env(HOLD_REPORT)"
exit 0
