foreach name {ANALYSIS_DEF ANALYSIS_SPEF ANALYSIS_LEFS ANALYSIS_LIBS ANALYSIS_SDC ANALYSIS_CONFIG ANALYSIS_REPORT ANALYSIS_LAYOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL setup: $name is not set"; exit 1 }
}
foreach name {ANALYSIS_DEF ANALYSIS_SPEF ANALYSIS_SDC ANALYSIS_CONFIG} {
    if {![file readable $::env($name)]} { puts "FAIL setup: $::env($name) cannot be read"; exit 1 }
}
set started [clock seconds]
set failures {}
proc fail {item detail} {
    puts "FAIL $item: $detail"
    lappend ::failures "$item: $detail"
}

# LAYOUT AND TIMING
# Loaded as the clock check loads a final layout, at the slow corner in the functional mode.
source $::env(ANALYSIS_CONFIG)
foreach lef $::env(ANALYSIS_LEFS) { read_lef $lef }
foreach lib $::env(ANALYSIS_LIBS) { read_liberty $lib }
read_def $::env(ANALYSIS_DEF)
read_spef $::env(ANALYSIS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ANALYSIS_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc ps {value} { format %.0f [expr {$value * 1000.0}] }
proc ns {value} { format %.3f $value }
proc plain {name} { string map {\\ ""} $name }
proc lit {name} { return "``$name``" }
proc pin_name {iterm} { plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    um [expr {hypot($ax - $bx, $ay - $by)}]
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc input_loads {net} { lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue } }

# CLOCK NETWORK
# The nets are walked from the clock port through every cell that is not a register; register
# and SRAM clock pins are the sinks. Each net keeps its level (cells from the port up to its
# driver) and the cell driving it, and each cell the pin by which the clock enters it.
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] 1 }
set port_net [[$block findBTerm $clock_port] getNet]
set level [dict create $port_net 0]
set driver [dict create $port_net ""]
set entry [dict create]
set behind_gate [dict create $port_net ""]
set tree_nets {}
set tree_cells {}
set gates {}
set sinks {}
set sink_net [dict create]
set queue [list $port_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend tree_nets $net
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([dict exists $register_clocks [pin_name $iterm]] && [$master getName] ne $clock_gate_cell)} {
            lappend sinks $iterm
            dict set sink_net $iterm $net
            continue
        }
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            fail network "[pin_name $iterm] takes the clock and drives nothing"
            continue
        }
        set next [$output getNet]
        if {[dict exists $level $next]} {
            fail network "[plain [$next getName]] is reached twice"
            continue
        }
        lappend tree_cells $inst
        dict set entry $inst $iterm
        dict set driver $next $inst
        dict set level $next [expr {[dict get $level $net] + 1}]
        if {[$master getName] eq $clock_gate_cell} {
            lappend gates $inst
            dict set behind_gate $next $inst
        } else {
            dict set behind_gate $next [dict get $behind_gate $net]
        }
        lappend queue $next
    }
}
puts "clock network of $clock_port: [llength $tree_nets] nets, [llength $tree_cells] cells, [llength $sinks] sinks, [llength $gates] clock gates"
if {![llength $sinks]} { fail network "no register or SRAM clock pin below $clock_port" }
if {![llength $gates]} { fail network "no $clock_gate_cell below $clock_port" }

# PARASITICS
# A clock net without parasitics would be timed with no wire delay at all, so the driver of
# every tree net must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] \n] {
    if {[string trim $line] eq "" || [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line]} continue
    dict set unannotated [string trim $line] 1
}
set bare {}
foreach net $tree_nets {
    set source [dict get $driver $net]
    set label [expr {$source eq "" ? $clock_port : [pin_name [output_iterm $source]]}]
    if {[dict exists $unannotated $label]} { lappend bare [plain [$net getName]] }
}
if {[llength $bare]} { fail parasitics "[llength $bare] clock nets have no parasitics: [lrange $bare 0 4]" }

proc net_of {inst} { [output_iterm $inst] getNet }
proc input_net {inst} { [dict get $::entry $inst] getNet }
proc is_inverter {inst} { inverts $inst }
proc is_sink {iterm} { expr {[dict exists $::sink_net $iterm]} }
proc fanout {net} { llength [input_loads $net] }

# Polarity of each cell from its timing arc, so that every pin is read at the edge that the
# rising edge at the port causes there.
set arc_sense [dict create]
proc inverts {inst} {
    set key "[[$inst getMaster] getName]/[[[dict get $::entry $inst] getMTerm] getName]"
    if {![dict exists $::arc_sense $key]} {
        set from [sta::find_pin [pin_name [dict get $::entry $inst]]]
        set to [sta::find_pin [pin_name [output_iterm $inst]]]
        set senses [lsort -unique [lmap edge [get_timing_edges -from $from -to $to] { get_property $edge sense }]]
        if {$senses eq "positive_unate"} {
            dict set ::arc_sense $key 0
        } elseif {$senses eq "negative_unate"} {
            dict set ::arc_sense $key 1
        } else {
            fail polarity "$key has arcs '$senses'"
            dict set ::arc_sense $key 0
        }
    }
    dict get $::arc_sense $key
}

# Arrival and slew of the transition at a pin, late, with the constraints' derates.
proc timing {pin_label falling} {
    if {$pin_label eq $::clock_port} {
        set object [get_ports $::clock_port]
    } else {
        set object [sta::find_pin $pin_label]
    }
    set edge [expr {$falling ? "fall" : "rise"}]
    set arrival [get_property $object arrival_max_$edge]
    set slew [get_property $object slew_max_$edge]
    if {![string is double -strict $arrival] || ![string is double -strict $slew] || abs($arrival) > 1e6} {
        fail timing "$pin_label has no $edge arrival or slew"
        return {0.0 0.0}
    }
    list $arrival $slew
}

# ROUTED WIRES
# Centreline length by layer from the routed wire of each net, as the DEF holds it.
set wire_cache [dict create]
proc wire_layers {net} {
    if {[dict exists $::wire_cache $net]} { return [dict get $::wire_cache $net] }
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail wire "[plain [$net getName]] has no routed wire"
        dict set ::wire_cache $net $lengths
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [[$decoder getLayer] getName] $step
            }
            set last $point
        }
    }
    odb::delete_dbWireDecoder $decoder
    set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
    if {$total == 0} { fail wire "[plain [$net getName]] has a wire of no length" }
    dict set ::wire_cache $net $lengths
    return $lengths
}
proc wire_length {net} { um [tcl::mathop::+ 0 {*}[dict values [wire_layers $net]]] }
proc layer_text {net} {
    set parts {}
    foreach layer [lsort [dict keys [wire_layers $net]]] {
        set short [string map {TopMetal TM Metal M} $layer]
        lappend parts "$short [format %.0f [um [dict get [wire_layers $net] $layer]]]"
    }
    join $parts ", "
}

# WIRE SHAPES
# Each routed shape of a net as {layer xmin ymin xmax ymax}, a via under the layer name "via".
set shape_cache [dict create]
proc net_shapes {net} {
    if {[dict exists $::shape_cache $net]} { return [dict get $::shape_cache $net] }
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail wire "[plain [$net getName]] has no routed wire"
    } else {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
            lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    dict set ::shape_cache $net $shapes
    return $shapes
}

# Length by layer of a net's wire inside a box, measured on each shape's centreline, so that
# a wire running along the box's edge does not count. A via inside counts with no length.
# Wire inside any of the boxes in except is left out.
proc length_inside {net box {except {}}} {
    lassign $box x0 y0 x1 y1
    set inside [dict create]
    foreach shape [net_shapes $net] {
        lassign $shape layer xmin ymin xmax ymax
        if {$layer eq "via"} {
            set x [expr {($xmin + $xmax) / 2}]
            set y [expr {($ymin + $ymax) / 2}]
            set excepted 0
            foreach cut $except {
                lassign $cut cx0 cy0 cx1 cy1
                if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} { set excepted 1 }
            }
            if {!$excepted && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { dict incr inside via 0 }
            continue
        }
        # Along the shape's length: axis 0 runs in x, axis 1 in y.
        set axis [expr {$xmax - $xmin >= $ymax - $ymin ? 0 : 1}]
        set middle [expr {$axis ? ($xmin + $xmax) / 2 : ($ymin + $ymax) / 2}]
        set limits [expr {$axis ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}]
        if {$middle <= [lindex $limits 2] || $middle >= [lindex $limits 3]} continue
        set low [expr {max($axis ? $ymin : $xmin, [lindex $limits 0])}]
        set high [expr {min($axis ? $ymax : $xmax, [lindex $limits 1])}]
        if {$high <= $low} continue
        set pieces [list [list $low $high]]
        foreach cut $except {
            lassign $cut cx0 cy0 cx1 cy1
            lassign [expr {$axis ? [list $cy0 $cy1 $cx0 $cx1] : [list $cx0 $cx1 $cy0 $cy1]}] cut_low cut_high side_low side_high
            if {$middle <= $side_low || $middle >= $side_high} continue
            set kept {}
            foreach piece $pieces {
                lassign $piece a b
                if {$cut_low > $a} { lappend kept [list $a [expr {min($b, $cut_low)}]] }
                if {$cut_high < $b} { lappend kept [list [expr {max($a, $cut_high)}] $b] }
            }
            set pieces [lmap piece $kept { if {[lindex $piece 1] > [lindex $piece 0]} { set piece } else continue }]
        }
        foreach piece $pieces { dict incr inside $layer [expr {[lindex $piece 1] - [lindex $piece 0]}] }
    }
    return $inside
}
proc inside_text {inside} {
    set parts {}
    foreach layer [lsort [dict keys $inside]] {
        if {$layer eq "via"} continue
        lappend parts "[string map {TopMetal TM Metal M} $layer] [format %.0f [um [dict get $inside $layer]]]"
    }
    if {[dict exists $inside via]} { lappend parts vias }
    join $parts ", "
}

# MACROS
# Every macro's box and the box grown by its halo. A wire over a macro is named as over it, and
# one only inside the halo as in its halo, with its length by layer in um. A net that ends on a
# pin of the macro crosses its halo to reach it, so for that macro only the wire over it beyond
# the pin and 1 um round it counts.
set halo [expr {round($macro_halo * $dbu)}]
set pin_margin [expr {round(1.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
}
if {![llength $macros]} { fail macros "the layout holds no macro" }
proc pin_boxes {net inst} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} continue
        set pin [$iterm getBBox]
        lappend pins [list [expr {[$pin xMin] - $::pin_margin}] [expr {[$pin yMin] - $::pin_margin}] \
            [expr {[$pin xMax] + $::pin_margin}] [expr {[$pin yMax] + $::pin_margin}]]
    }
    return $pins
}
proc macro_verdict {net} {
    set over {}
    set near {}
    foreach macro $::macros {
        lassign $macro inst box grown
        set name [lit [plain [$inst getName]]]
        set pins [pin_boxes $net $inst]
        set inside [length_inside $net $box $pins]
        if {[dict size $inside]} {
            lappend over "over $name ([inside_text $inside])"
            continue
        }
        if {[llength $pins]} continue
        set inside [length_inside $net $grown]
        if {[dict size $inside]} { lappend near "in the halo of $name ([inside_text $inside])" }
    }
    join [concat $over $near] "; "
}
# Verdicts joined, or "no"
proc verdicts {args} {
    set found [lsearch -all -inline -not -exact $args ""]
    expr {[llength $found] ? [join $found "; "] : "no"}
}
proc cell_verdict {inst} {
    set box [$inst getBBox]
    foreach macro $::macros {
        lassign $macro macro_inst outline grown
        foreach {label limits} [list over $outline "in the halo of" $grown] {
            lassign $limits x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return "cell $label [lit [plain [$macro_inst getName]]]" }
        }
    }
    return ""
}

# STAGE CLASSES
# A net root inverter is the one load of a net driven by the port, a buffer or a clock gate, so
# every path through it needs a second inversion further down.
set roots {}
set root_inverters [dict create]
foreach net $tree_nets {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || [is_sink [lindex $loads 0]]} continue
    set inverter [[lindex $loads 0] getInst]
    if {![is_inverter $inverter]} continue
    set source [dict get $driver $net]
    if {$source ne "" && [inverts $source]} continue
    lappend roots [list $source $inverter]
    dict set root_inverters $inverter 1
}

# A cell is named for what it does on its path. An inverter pair is an inverter whose one load
# is another inverter within pair_radius; the second inverter keeps the class of what it drives.
set pair_radius 20.0   ;# um
set long_wire   100.0  ;# um, a single load farther than this makes its driver a repeater
proc pair_start {inst} {
    if {![is_inverter $inst]} { return 0 }
    set loads [input_loads [net_of $inst]]
    if {[llength $loads] != 1 || [is_sink [lindex $loads 0]]} { return 0 }
    set load [[lindex $loads 0] getInst]
    expr {[is_inverter $load] && [distance $inst $load] <= $::pair_radius}
}
proc classify {inst} {
    set net [net_of $inst]
    set loads [input_loads $net]
    set pair [pair_start $inst]
    set name [plain [$inst getName]]
    set upstream [dict get $::driver [input_net $inst]]
    if {[string match *_pad_* $name]} {
        set kind pad
    } elseif {[input_net $inst] eq $::port_net} {
        set kind "root at pin"
    } elseif {$name eq "clk_root"} {
        set kind root
    } elseif {[string match clk_trunk_* $name]} {
        set kind trunk
    } elseif {[string match clk_branch_* $name]} {
        set kind "branch buffer"
    } elseif {[string match clk_node_* $name]} {
        set kind node
    } elseif {[string match clk_tap_* $name]} {
        set kind tap
    } elseif {[string match *_gclk_root_buffer $name]} {
        set kind "gate tree root"
    } elseif {[regexp {_gclk_tree_([0-9]+)_[0-9]+$} $name -> tree_level]} {
        set kind "gate tree level $tree_level"
    } elseif {[[$inst getMaster] getName] eq $::clock_gate_cell} {
        return "clock gate"
    } elseif {$upstream ne "" && [[$upstream getMaster] getName] eq $::clock_gate_cell} {
        set kind "gate buffer"
    } elseif {$pair} {
        return "inverter pair"
    } elseif {[llength [lmap iterm $loads { if {[is_sink $iterm]} { set iterm } else continue }]]} {
        return "leaf driver"
    } elseif {[llength $loads] == 1} {
        return [expr {[wire_length $net] > $::long_wire ? "repeater" : "padding"}]
    } else {
        return branch
    }
    expr {$pair ? "$kind, inverter pair" : $kind}
}
set class [dict create]
foreach inst $tree_cells {
    set kind [classify $inst]
    if {[dict exists $root_inverters $inst]} { append kind ", net root" }
    dict set class $inst $kind
}
proc base_class {inst} { lindex [split [dict get $::class $inst] ,] 0 }

# Pads ahead of a cell, from the top down
proc pads_ahead {inst} {
    set pads {}
    set source [dict get $::driver [input_net $inst]]
    while {$source ne "" && [base_class $source] eq "pad"} {
        set pads [linsert $pads 0 $source]
        set source [dict get $::driver [input_net $source]]
    }
    return $pads
}

# SINK TIMES
# Every sink's cells from the port, its polarity, arrival and depth.
proc chain {iterm} {
    set cells {}
    set net [dict get $::sink_net $iterm]
    while {$net ne $::port_net} {
        set inst [dict get $::driver $net]
        set cells [linsert $cells 0 $inst]
        set net [input_net $inst]
    }
    return $cells
}
set sink_times [dict create]
foreach iterm $sinks {
    set cells [chain $iterm]
    set falling 0
    foreach inst $cells { set falling [expr {$falling ^ [inverts $inst]}] }
    lassign [timing [pin_name $iterm] $falling] arrival slew
    dict set sink_times $iterm [list $arrival [llength $cells] $cells]
}
proc sink_arrival {iterm} { lindex [dict get $::sink_times $iterm] 0 }
proc sink_depth {iterm} { lindex [dict get $::sink_times $iterm] 1 }
set by_arrival [lsort -real -index 1 [lmap iterm $sinks { list $iterm [sink_arrival $iterm] }]]
set earliest [lindex $by_arrival 0 0]
set latest [lindex $by_arrival end 0]

# REPORT
set report {}
proc para {text} { lappend ::report $text "" }
proc heading {text mark} { lappend ::report $text [string repeat $mark [string length $text]] "" }
# Simple reStructuredText table. An empty cell is written as a dash, because a blank first
# column would join the row to the one above.
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    set rows [lmap row $rows { lmap cell $row { if {$cell eq ""} { set cell - } else { set cell } } }]
    foreach row $rows {
        if {[llength $row] != [llength $header]} { fail report "table row '$row' against header '$header'" }
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set line {}
    lappend line $rule [string trimright [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "]] $rule
    foreach row $rows { lappend line [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]] }
    lappend line $rule ""
    lappend ::report {*}$line
}

# One row for the port, one for each cell and one for the sink.
proc stage_rows {iterm} {
    set cells [dict get $::sink_times $iterm]
    set cells [lindex $cells 2]
    set rows {}
    set falling 0
    set pins [concat [list $::clock_port] [lmap inst $cells { pin_name [dict get $::entry $inst] }] [list [pin_name $iterm]]]
    lassign [timing $::clock_port 0] arrival slew
    lassign [timing [lindex $pins 1] 0] next_arrival next_slew
    set net $::port_net
    lappend rows [list 0 [lit $::clock_port] port [ps $arrival] [ps $slew] "" [ps [expr {$next_arrival - $arrival}]] \
        [format %.0f [wire_length $net]] [layer_text $net] [fanout $net] "clock port"]
    set index 0
    foreach inst $cells {
        incr index
        lassign [timing [lindex $pins $index] $falling] arrival slew
        set falling [expr {$falling ^ [inverts $inst]}]
        lassign [timing [pin_name [output_iterm $inst]] $falling] out_arrival out_slew
        lassign [timing [lindex $pins [expr {$index + 1}]] $falling] next_arrival next_slew
        set net [net_of $inst]
        lappend rows [list $index [lit [plain [$inst getName]]] [[$inst getMaster] getName] [ps $arrival] [ps $slew] \
            [ps [expr {$out_arrival - $arrival}]] [ps [expr {$next_arrival - $out_arrival}]] \
            [format %.0f [wire_length $net]] [layer_text $net] [fanout $net] [dict get $::class $inst]]
    }
    lassign [timing [lindex $pins end] $falling] arrival slew
    lappend rows [list [incr index] [lit [lindex $pins end]] [[[$iterm getInst] getMaster] getName] [ps $arrival] [ps $slew] "" "" "" "" "" sink]
    return $rows
}
set stage_header {Stage Cell Master {Arrival (ps)} {Slew (ps)} {Cell (ps)} {Wire (ps)} {Net (um)} {Layers (um)} Fanout Class}
proc stage_table {title iterm} {
    heading $title -
    para "[lit [pin_name $iterm]] at [ns [sink_arrival $iterm]] ns, [sink_depth $iterm] cells from the port."
    table $::stage_header [stage_rows $iterm]
}

heading "Clock tree analysis of [plain [$block getName]]" =
para "Layout: $::env(ANALYSIS_LAYOUT) ([file normalize $::env(ANALYSIS_DEF)]), parasitics\
      [file normalize $::env(ANALYSIS_SPEF)], constraints [file tail $::env(ANALYSIS_SDC)] with the clock propagated.\
      Every figure is at the slow corner in the functional mode, late, with the constraints' derates,\
      which is how the clock check measures insertion. The fast and typical corners and the shift\
      mode were not analysed."
para "The clock network is walked from the port $::clock_port through every cell that is not a\
      register. A register or SRAM clock pin ends the walk and is a sink. Depth is the number of\
      cells between the port and a sink, clock gates included. Arrival and slew are read at each\
      pin for the transition that the rising edge at the port causes there, so an inverter's\
      output is read falling. The first row's wire delay includes the driving cell that the\
      constraints put on the port. Net length is the routed centreline of the net, and the layers\
      give it by layer."

# SUMMARY
heading Summary -
set skew [expr {[sink_arrival $latest] - [sink_arrival $earliest]}]
set gated 0
set srams 0
foreach iterm $sinks {
    if {[dict get $behind_gate [dict get $sink_net $iterm]] ne ""} { incr gated }
    if {[[[$iterm getInst] getMaster] isBlock]} { incr srams }
}
para "The tree has [llength $tree_cells] cells on [llength $tree_nets] nets and reaches [llength $sinks] sinks\
      ([expr {[llength $sinks] - $srams}] register and $srams SRAM clock pins), $gated of them below\
      [llength $gates] clock gates. Latency runs from [ns [sink_arrival $earliest]] ns at [lit [pin_name $earliest]]\
      to [ns [sink_arrival $latest]] ns at [lit [pin_name $latest]], a skew of [ns $skew] ns.\
      [llength $roots] nets have an inverter pair at their root."

set depths [dict create]
foreach iterm $sinks {
    set depth [sink_depth $iterm]
    set free [expr {[dict get $behind_gate [dict get $sink_net $iterm]] eq "" ? 1 : 0}]
    set time [sink_arrival $iterm]
    if {![dict exists $depths $depth]} { dict set depths $depth [list 0 0 $time $time] }
    lassign [dict get $depths $depth] count free_count low high
    dict set depths $depth [list [incr count] [expr {$free_count + $free}] [expr {min($low, $time)}] [expr {max($high, $time)}]]
}
set rows {}
foreach depth [lsort -integer [dict keys $depths]] {
    lassign [dict get $depths $depth] count free_count low high
    lappend rows [list $depth $count $free_count [expr {$count - $free_count}] [ns $low] [ns $high]]
}
para "Sinks by depth:"
table {Depth Sinks Free Gated {Earliest (ns)} {Latest (ns)}} $rows

set classes [dict create]
foreach inst $tree_cells { dict incr classes [dict get $class $inst] }
set rows [lmap kind [lsort [dict keys $classes]] { list $kind [dict get $classes $kind] }]
para "Tree cells by class. The cells of the designed top, the pads and the cells of each gate's own\
      tree are classed by their names, the tree builder's cells by what they drive. A repeater drives one load over more than $long_wire um of wire, padding\
      drives one load over less, and a branch drives several cells and no sink. An inverter pair\
      is an inverter whose one load is another inverter within $pair_radius um. A net root is an\
      inverter that is the one load of a net driven by the port, a buffer or a clock gate."
table {Class Cells} $rows

proc class_group {kind} {
    switch -glob -- $kind {
        "root at pin" - root - trunk - "branch buffer" - node - tap { return top }
        pad { return pads }
        "gate tree*" - "gate buffer" { return "gate trees" }
        "clock gate" { return gates }
        default { return "builder trees" }
    }
}
set groups [dict create]
foreach name {top pads "builder trees" "gate trees" gates} { dict set groups $name [list 0 0.0 {}] }
foreach inst $tree_cells {
    set kind [base_class $inst]
    set master [$inst getMaster]
    lassign [dict get $groups [class_group $kind]] count area kinds
    if {$kind ni $kinds} { lappend kinds $kind }
    dict set groups [class_group $kind] [list [incr count] [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}] $kinds]
}
set group_area [tcl::mathop::+ 0.0 {*}[lmap value [dict values $groups] { lindex $value 1 }]]
set rows {}
dict for {name value} $groups {
    lassign $value count area kinds
    lappend rows [list $name [join [lsort $kinds] ", "] $count [format %.1f $area] [format %.1f [expr {100.0 * $area / max($group_area, 1e-9)}]]]
}
lappend rows [list total "" [llength $tree_cells] [format %.1f $group_area] 100.0]
para "Tree cells and area by group. The top is the designed part from the pin to the taps, the\
      builder trees are the tree builder's cells below the taps, and each clock gate's own tree is\
      counted apart from the gate."
table {Group Classes Cells {Area (um2)} {Share (%)}} $rows
puts "clock cells: [join [lmap {name value} $groups { format "%s %d (%.0f um2)" $name {*}[lrange $value 0 1] }] {, }];\
      [llength $roots] inverter pairs at net roots"

set masters [dict create]
set total_area 0.0
foreach inst $tree_cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set total_area [expr {$total_area + $area}]
    if {![dict exists $masters [$master getName]]} { dict set masters [$master getName] {0 0.0} }
    lassign [dict get $masters [$master getName]] count sum
    dict set masters [$master getName] [list [incr count] [expr {$sum + $area}]]
}
set rows [lmap name [lsort [dict keys $masters]] { lassign [dict get $masters $name] count sum; list $name $count [format %.1f $sum] }]
lappend rows [list total [llength $tree_cells] [format %.1f $total_area]]
para "Tree cells by master, clock gates included:"
table {Master Cells {Area (um2)}} $rows

set layers [dict create]
foreach net $tree_nets { foreach {layer length} [wire_layers $net] { dict incr layers $layer $length } }
set wire_total [tcl::mathop::+ 0 {*}[dict values $layers]]
set rows [lmap layer [lsort [dict keys $layers]] { list $layer [format %.0f [um [dict get $layers $layer]]] [format %.1f [expr {100.0 * [dict get $layers $layer] / max($wire_total, 1)}]] }]
lappend rows [list total [format %.0f [um $wire_total]] 100.0]
para "Routed clock wire by layer, over every net of the tree:"
table {Layer {Length (um)} {Share (%)}} $rows

# LATEST AND EARLIEST SINKS
stage_table "Latest sink" $latest
stage_table "Earliest sink" $earliest

# CLOCK GATES
# Each sink belongs to the nearest gate above it.
set gate_sinks [dict create]
foreach gate $gates { dict set gate_sinks $gate {} }
foreach iterm $sinks {
    set gate [dict get $behind_gate [dict get $sink_net $iterm]]
    if {$gate ne ""} { dict lappend gate_sinks $gate $iterm }
}
set gate_rows {}
foreach gate $gates {
    set below [dict get $gate_sinks $gate]
    if {![llength $below]} {
        fail gates "[plain [$gate getName]] has no sink below it"
        continue
    }
    set xs [lmap iterm $below { lindex [centre [$iterm getInst]] 0 }]
    set ys [lmap iterm $below { lindex [centre [$iterm getInst]] 1 }]
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set reach [um [tcl::mathfunc::max {*}[lmap x $xs y $ys { expr {hypot($x - $centre_x, $y - $centre_y)} }]]]
    set above [dict get $level [input_net $gate]]
    set depths [lmap iterm $below { expr {[sink_depth $iterm] - $above} }]
    set falling 0
    foreach inst [lrange [lindex [dict get $sink_times [lindex $below 0]] 2] 0 [expr {$above - 1}]] { set falling [expr {$falling ^ [inverts $inst]}] }
    set gate_arrival [lindex [timing [pin_name [dict get $entry $gate]] $falling] 0]
    set times [lsort -real -index 1 [lmap iterm $below { list $iterm [sink_arrival $iterm] }]]
    set registers [llength [lmap iterm $below { if {[[[$iterm getInst] getMaster] isBlock]} continue; set iterm }]]
    lappend gate_rows [list $gate [llength $below] $registers $span $reach $above [tcl::mathfunc::min {*}$depths] \
        [tcl::mathfunc::max {*}$depths] $gate_arrival [lindex $times 0 1] [lindex $times end 1] [lindex $times end 0]]
}
set gate_rows [lsort -real -decreasing -index 10 $gate_rows]
heading "Clock gates" -
para "One row for each $clock_gate_cell, latest register first. Spread is the width plus height of the box\
      round the sinks' cells, and reach the farthest of them from their centre. Depth to the gate counts\
      the cells ahead of its clock pin, and depth below counts the cells from the gate to a sink, the gate\
      included. Times are arrivals in ns."
set rows {}
foreach row $gate_rows {
    lassign $row gate count registers span reach above low high gate_arrival early late
    set sinks_text [expr {$registers == $count ? $count : "$count ($registers registers)"}]
    lappend rows [list [lit [plain [$gate getName]]] $sinks_text [format %.0f $span] [format %.0f $reach] $above "$low / $high" \
        [ns $gate_arrival] [ns $early] [ns $late]]
}
table {Gate Sinks {Spread (um)} {Reach (um)} {Depth to gate} {Depth below} {At gate} Earliest Latest} $rows

set first [lindex $gate_rows 0]
set last [lindex $gate_rows end]
set largest [lindex [lsort -integer -decreasing -index 1 $gate_rows] 0]
set widest [lindex [lsort -real -decreasing -index 3 $gate_rows] 0]
para "The latest gated sink is [ns [lindex $first 10]] ns below [lit [plain [[lindex $first 0] getName]]], and the\
      earliest of the gates' latest sinks [ns [lindex $last 10]] ns below [lit [plain [[lindex $last 0] getName]]].\
      The largest gate is [lit [plain [[lindex $largest 0] getName]]] with [lindex $largest 1] sinks, and the widest\
      spread [format %.0f [lindex $widest 3]] um below [lit [plain [[lindex $widest 0] getName]]]."

# INVERTER PAIRS AT NET ROOTS
heading "Inverter pairs at net roots" -
para "A net root pair is a net driven by the clock port, a buffer or a clock gate whose one load\
      is an inverter. Every path through that inverter needs a second inversion further down, so\
      the pair spends a stage where a buffer would serve. [llength $roots] nets have one."
set rows {}
set by_kind [dict create]
foreach root $roots {
    lassign $root source inverter
    set out [net_of $inverter]
    set inverting [llength [lmap iterm [input_loads $out] { if {![is_sink $iterm] && [is_inverter [$iterm getInst]]} { set iterm } else continue }]]
    if {$source eq ""} {
        set kind "clock port"
        set source_text [lit $clock_port]
        set source_master port
        set gap [format %.0f [expr {[wire_length $port_net]}]]
    } else {
        set kind [dict get $class $source]
        set source_text [lit [plain [$source getName]]]
        set source_master [[$source getMaster] getName]
        set gap [format %.0f [distance $source $inverter]]
    }
    dict incr by_kind $kind
    lappend rows [list $source_text $source_master $kind [lit [plain [$inverter getName]]] [[$inverter getMaster] getName] \
        $gap [fanout $out] $inverting]
}
table {Driver Master Class Inverter {Inverter master} {Distance (um)} {Its fanout} {Inverter loads}} $rows
para "By the class of the driver: [join [lmap kind [lsort [dict keys $by_kind]] { format "%s %d" $kind [dict get $by_kind $kind] }] ", "].\
      The distance is between the two cells' centres, or the length of the port net."

# NON-DEFAULT RULES
heading "Clock nets with a non-default rule" -
set rows {}
foreach net $tree_nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    set source [dict get $driver $net]
    lappend rows [list [lit [plain [$net getName]]] [$rule getName] [dict get $level $net] \
        [expr {$source eq "" ? [lit $clock_port] : [lit [plain [$source getName]]]}] [fanout $net] \
        [format %.0f [wire_length $net]] [layer_text $net]]
}
if {[llength $rows]} {
    para "[llength $rows] of the [llength $tree_nets] clock nets carry a rule. Level counts the cells from\
          the port up to the net's driver."
    table {Net Rule Level Driver Fanout {Length (um)} {Layers (um)}} $rows
} else {
    para "No clock net carries a non-default rule."
}

# TOP OF THE TREE
# The nets driven by the cell at the pin, the root beside it where there is one, and the trunk,
# branch and node buffers, with the slew at each net's loads read for the edge that reaches them.
proc net_falling {net} {
    set falling 0
    while {$net ne $::port_net} {
        set inst [dict get $::driver $net]
        set falling [expr {$falling ^ [inverts $inst]}]
        set net [input_net $inst]
    }
    return $falling
}
proc load_text {net} {
    set kinds [dict create]
    foreach iterm [input_loads $net] { dict incr kinds [expr {[is_sink $iterm] ? "sink" : [base_class [$iterm getInst]]}] }
    set parts [lmap kind [lsort [dict keys $kinds]] { format "%s %d" $kind [dict get $kinds $kind] }]
    return "[fanout $net] ([join $parts {, }])"
}
heading "Top of the tree" -
set top_classes {"root at pin" root trunk "branch buffer" node}
set top_nets {}
foreach net $tree_nets {
    set source [dict get $driver $net]
    if {$source ne "" && [base_class $source] in $top_classes} { lappend top_nets $net }
}
set top_nets [lmap pair [lsort -integer -index 0 [lsort -dictionary -index 1 \
    [lmap net $top_nets { list [dict get $level $net] [plain [$net getName]] $net }]]] { lindex $pair 2 }]
set rows {}
set top_length 0.0
set top_ruled 0
set top_near {}
set worst_slew {0.0 ""}
foreach net $top_nets {
    set source [dict get $driver $net]
    set falling [net_falling $net]
    set slew 0.0
    foreach iterm [input_loads $net] {
        set load_slew [lindex [timing [pin_name $iterm] $falling] 1]
        set slew [expr {max($slew, $load_slew)}]
        if {$load_slew > [lindex $worst_slew 0]} { set worst_slew [list $load_slew [pin_name $iterm]] }
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { incr top_ruled }
    set over [verdicts [macro_verdict $net]]
    if {$over ne "no"} { lappend top_near [plain [$net getName]] }
    set top_length [expr {$top_length + [wire_length $net]}]
    lappend rows [list [lit [plain [$net getName]]] [lit [plain [$source getName]]] [[$source getMaster] getName] [load_text $net] \
        [format %.0f [wire_length $net]] [layer_text $net] [expr {$rule eq "NULL" ? "none" : [$rule getName]}] [ps $slew] \
        $over]
}
if {[llength $top_nets]} {
    para "[llength $top_nets] nets are driven by the cell at the pin, the root and the trunk, branch and node buffers. They\
          carry [format %.0f $top_length] um of wire, and $top_ruled of them a non-default rule. The worst slew\
          at a load is [ps [lindex $worst_slew 0]] ps, at [lit [lindex $worst_slew 1]]. Loads are counted by\
          their class. Over a macro names each macro that the net's wire lies over or within its $macro_halo um\
          halo of, with the length by layer in um, judged on the wire's centreline; [llength $top_near] nets have one."
    table {Net Driver Master Loads {Length (um)} {Layers (um)} Rule {Worst slew (ps)} {Over a macro}} $rows
} else {
    para "The layout has no root, trunk, branch or node buffer of a designed top."
}
puts "clock top: [llength $top_nets] nets, [llength $top_near] with wire over a macro or in its halo[expr {[llength $top_near] ? ": [join $top_near {, }]" : ""}]"

# TAPS
# A tap's sinks are all sinks below it, through clock gates. Its cell and its input net's wire
# are held against every macro and its halo.
heading Taps -
proc by_name {cells} { lmap pair [lsort -dictionary -index 0 [lmap inst $cells { list [plain [$inst getName]] $inst }]] { lindex $pair 1 } }
set taps [by_name [lmap inst $tree_cells { if {[base_class $inst] eq "tap"} { set inst } else continue }]]
if {![llength $taps]} {
    para "The layout has no cell named clk_tap_*."
    if {[info exists ::env(ANALYSIS_TAPS)] && $::env(ANALYSIS_TAPS)} { fail taps "no cell named clk_tap_* in the clock network" }
} else {
    set below_tap [dict create]
    foreach tap $taps { dict set below_tap $tap {} }
    foreach iterm $sinks {
        foreach inst [lindex [dict get $sink_times $iterm] 2] {
            if {[dict exists $below_tap $inst]} { dict lappend below_tap $inst $iterm }
        }
    }
    set rows {}
    set taps_near 0
    foreach tap $taps {
        set below [dict get $below_tap $tap]
        if {![llength $below]} { fail taps "[plain [$tap getName]] has no sink below it"; continue }
        set over [verdicts [cell_verdict $tap] [macro_verdict [input_net $tap]]]
        if {$over ne "no"} { incr taps_near }
        set srams [llength [lmap iterm $below { if {[[[$iterm getInst] getMaster] isBlock]} { set iterm } else continue }]]
        set depths [lmap iterm $below { sink_depth $iterm }]
        set times [lmap iterm $below { sink_arrival $iterm }]
        lassign [centre $tap] x y
        set pads [pads_ahead $tap]
        set pads_text [expr {[llength $pads] ? "[llength $pads]: [join [lmap pad $pads { [$pad getMaster] getName }] {, }]" : "none"}]
        lappend rows [list [lit [plain [$tap getName]]] [[$tap getMaster] getName] [format "%.1f, %.1f" [um $x] [um $y]] $pads_text \
            [expr {[llength $below] - $srams}] $srams "[tcl::mathfunc::min {*}$depths] / [tcl::mathfunc::max {*}$depths]" \
            [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]] $over]
    }
    para "[llength $taps] taps. Pads ahead counts the pad buffers between the tap and the net that feeds it,\
          with their masters from the top down. Over a macro names each macro that the tap's cell or\
          the wire of its input net lies over or within its $macro_halo um halo of, with the length by layer\
          in um, judged on the wire's centreline. $taps_near of the taps have one."
    puts "clock taps: [llength $taps] taps, $taps_near with the cell or input net over a macro or in its halo"
    table {Tap Master {Centre (um)} {Pads ahead} Registers {SRAM pins} {Depth (cells)} {Earliest (ns)} {Latest (ns)} {Over a macro}} $rows
}

# PADS
# Each pad with what it stands ahead of, through any further pads, and both of its nets held
# against the macros.
heading Pads -
set pads [by_name [lmap inst $tree_cells { if {[base_class $inst] eq "pad"} { set inst } else continue }]]
set rows {}
set pads_near 0
foreach pad $pads {
    set next $pad
    while 1 {
        set loads [input_loads [net_of $next]]
        if {[llength $loads] != 1} { set head "[llength $loads] loads"; break }
        set load [lindex $loads 0]
        if {[is_sink $load]} { set head [pin_name $load]; break }
        set next [$load getInst]
        if {[base_class $next] ne "pad"} { set head [plain [$next getName]]; break }
    }
    set source [dict get $driver [input_net $pad]]
    set input_over [verdicts [macro_verdict [input_net $pad]]]
    set output_over [verdicts [cell_verdict $pad] [macro_verdict [net_of $pad]]]
    if {$input_over ne "no" || $output_over ne "no"} { incr pads_near }
    lappend rows [list [lit [plain [$pad getName]]] [[$pad getMaster] getName] [lit $head] \
        [expr {$source eq "" ? [lit $clock_port] : [lit [plain [$source getName]]]}] \
        $input_over $output_over]
}
if {[llength $pads]} {
    para "[llength $pads] pad buffers. Ahead of names the tap, gate or SRAM clock pin that a pad delays, and fed\
          from the driver of its input net. The two last columns name each macro that the pad's input net, or\
          the pad's cell and its output net, lies over or within the halo of, as for the taps. A net that ends\
          on an SRAM clock pin is judged against that SRAM by its wire over the SRAM more than 1 um from\
          the pin. $pads_near pads have one."
    table {Pad Master {Ahead of} {Fed from} {Input over a macro} {Output over a macro}} $rows
} else {
    para "The layout has no pad buffer."
}
puts "clock pads: [llength $pads] pads, $pads_near with a net over a macro or in its halo"

# CLOCK LAYERS
# Every clock net above the leaves takes the clock layer range, which starts above Metal2, and
# only the leaves take the signal range. The port's own net reaches the frozen clk pin on
# Metal2 and is left out. The router lands on a Metal1 pin with a short Metal2 piece before it
# climbs, so Metal2 counts only outside a box round each pin of the net. With the clock range
# set for the global router alone, 83 to 87% of the Metal2 pieces that start at such a pin ended
# within 0.9 um of its box and the rest ran on up to 49 um. With each net held to Metal4 and
# Metal5 in detailed routing too, the longest piece at a pin ended 1.7 um from its box on three
# placements, where release 1.5 had runs of 20 to 300 um, so the box is grown by 2 um.
set access_margin 2.0   ;# um
proc net_class {net} {
    if {$net eq $::port_net} { return port }
    set loads [input_loads $net]
    if {[llength [lmap iterm $loads { if {[is_sink $iterm]} { set iterm } else continue }]]} { return leaf }
    set kind [base_class [dict get $::driver $net]]
    if {$kind in $::top_classes} { return top }
    if {[llength [lmap iterm $loads { if {[base_class [$iterm getInst]] eq "tap"} { set iterm } else continue }]]} { return "tap input" }
    if {$kind eq "pad"} { return pad }
    if {$kind in {"clock gate" "gate buffer"} || [string match "gate tree*" $kind]} { return "gate root" }
    return "builder upper"
}
proc access_boxes {net} {
    set margin [expr {round($::access_margin * $::dbu)}]
    lmap iterm [$net getITerms] {
        set box [$iterm getBBox]
        list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set class_order {top "tap input" "gate root" pad "builder upper" leaf port}
set class_wire [dict create]
foreach name $class_order { dict set class_wire $name [dict create nets 0 beyond 0 sinks 0 layers [dict create]] }
set layer_names {}
set beyond_rows {}
set beyond_total 0
foreach net $tree_nets {
    set name [net_class $net]
    set tally [dict get $class_wire $name]
    dict incr tally nets
    set layers [dict get $tally layers]
    foreach {layer length} [wire_layers $net] {
        dict incr layers $layer $length
        if {$layer ni $layer_names} { lappend layer_names $layer }
    }
    dict set tally layers $layers
    if {$name eq "leaf"} {
        dict incr tally sinks [llength [lmap iterm [input_loads $net] { if {[is_sink $iterm]} { set iterm } else continue }]]
    }
    set beyond 0
    if {[dict exists [wire_layers $net] Metal2]} {
        set outside [length_inside $net $die_box [access_boxes $net]]
        if {[dict exists $outside Metal2]} { set beyond [dict get $outside Metal2] }
    }
    dict incr tally beyond $beyond
    dict set class_wire $name $tally
    if {$beyond > 0 && $name ni {leaf port}} {
        set beyond_total [expr {$beyond_total + $beyond}]
        set source [dict get $driver $net]
        lappend beyond_rows [list [plain [$net getName]] $name [plain [$source getName]] \
            [format %.1f [um [dict get [wire_layers $net] Metal2]]] [format %.1f [um $beyond]]]
    }
}
set layer_names [lsort -dictionary $layer_names]

heading "Clock wire by layer and class" -
set rows {}
set all_wire 0
set all_metal2 0
foreach name $class_order {
    set tally [dict get $class_wire $name]
    if {![dict get $tally nets]} continue
    set layers [dict get $tally layers]
    set total [tcl::mathop::+ 0 {*}[dict values $layers]]
    set metal2 [expr {[dict exists $layers Metal2] ? [dict get $layers Metal2] : 0}]
    set all_wire [expr {$all_wire + $total}]
    set all_metal2 [expr {$all_metal2 + $metal2}]
    set row [list [expr {$name eq "port" ? "clk port" : $name}] [dict get $tally nets]]
    foreach layer $layer_names { lappend row [format %.0f [um [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0}]]] }
    lappend row [format %.0f [um $total]] [format %.1f [expr {100.0 * $metal2 / max($total, 1)}]] [format %.1f [um [dict get $tally beyond]]]
    lappend rows $row
}
set leaf [dict get $class_wire leaf]
set leaf_layers [dict get $leaf layers]
set leaf_metal2 [expr {[dict exists $leaf_layers Metal2] ? [um [dict get $leaf_layers Metal2]] : 0.0}]
set leaf_sinks [dict get $leaf sinks]
set per_sink [expr {$leaf_sinks ? $leaf_metal2 / $leaf_sinks : 0.0}]
set metal2_share [expr {100.0 * $all_metal2 / max($all_wire, 1)}]
para "Every clock net is classed once. A leaf drives at least one sink. Of the others, a top net\
      is driven by the cell at the pin, the root or a trunk, branch or node buffer, a tap input\
      feeds a tap, a pad net is driven by a pad, a gate root net by a clock gate or its own tree,\
      and the tree builder's upper levels are the rest. The port's net runs from the clk pin to\
      the first cell and is not judged. Lengths are routed centrelines in um. Metal2 beyond the\
      pins is the Metal2 wire outside a box $access_margin um round each pin of the net."
table [concat {Class Nets} [lmap layer $layer_names { string map {TopMetal TM Metal M} $layer }] {Total {M2 share (%)} {M2 beyond pins (um)}}] $rows
para [format "Metal2 carries %.1f%% of the clock wire. The leaves carry %.0f um of it for %d sinks, %.2f um a sink,\
      which is reported and not judged." $metal2_share $leaf_metal2 $leaf_sinks $per_sink]
if {[llength $beyond_rows]} {
    set beyond_rows [lsort -real -decreasing -index 4 $beyond_rows]
    para "[llength $beyond_rows] clock nets above the leaves carry [format %.0f [um $beyond_total]] um of Metal2 beyond\
          their pins, where none may lie:"
    table {Net Class Driver {Metal2 (um)} {Beyond pins (um)}} [lmap row $beyond_rows { lreplace $row 0 0 [lit [lindex $row 0]] }]
    fail layers "Metal2 beyond $access_margin um of the pins on [llength $beyond_rows] clock nets above the leaves\
        ([format %.1f [um $beyond_total]] um): [join [lmap row [lrange $beyond_rows 0 4] { format "%s %s um" [lindex $row 0] [lindex $row 4] }] {, }]"
} else {
    para "No clock net above the leaves has Metal2 wire beyond its pins."
}
puts [format "clock layers: %d nets above the leaves with %.1f um of Metal2 beyond %.1f um of their pins (none allowed);\
      leaves %.0f um of Metal2, %.2f um a sink; Metal2 %.1f%% of the clock wire" \
      [llength $beyond_rows] [um $beyond_total] $access_margin $leaf_metal2 $per_sink $metal2_share]

# HALOS
# No top net or tap input net may have wire over a macro or inside its halo, and no cell of the
# top or tap may stand in one. A gap between two macros no wider than both halos lies wholly
# inside them, so the halo test covers it, and the gap's own wire is given apart.
heading Halos -
set gaps {}
foreach first $macros {
    foreach second $macros {
        lassign $first first_inst first_box
        lassign $second second_inst second_box
        if {[string compare [$first_inst getName] [$second_inst getName]] >= 0} continue
        lassign $first_box ax0 ay0 ax1 ay1
        lassign $second_box bx0 by0 bx1 by1
        set box ""
        if {min($ay1, $by1) > max($ay0, $by0)} {
            set low [expr {min($ax1, $bx1)}]
            set high [expr {max($ax0, $bx0)}]
            if {$high > $low} { set box [list $low [expr {max($ay0, $by0)}] $high [expr {min($ay1, $by1)}]] }
        } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
            set low [expr {min($ay1, $by1)}]
            set high [expr {max($ay0, $by0)}]
            if {$high > $low} { set box [list [expr {max($ax0, $bx0)}] $low [expr {min($ax1, $bx1)}] $high] }
        }
        if {$box ne "" && $high - $low <= 2 * $halo} {
            lappend gaps [list [plain [$first_inst getName]] [plain [$second_inst getName]] $box [expr {$high - $low}]]
        }
    }
}
set halo_nets {}
foreach net $top_nets { lappend halo_nets [list $net "top net"] }
foreach tap $taps {
    set net [input_net $tap]
    if {$net ni $top_nets && $net ni [lmap pair $halo_nets { lindex $pair 0 }]} { lappend halo_nets [list $net "tap input net"] }
}
set halo_cells [concat [lmap net $top_nets { dict get $driver $net }] $taps]
set halo_rows {}
set halo_counts [dict create "top net" 0 "tap input net" 0 cell 0]
set gap_nets {}
foreach pair $halo_nets {
    lassign $pair net kind
    set found [macro_verdict $net]
    set in_gaps {}
    foreach gap $gaps {
        set inside [length_inside $net [lindex $gap 2]]
        if {[dict size $inside]} { lappend in_gaps "[lit [lindex $gap 0]] and [lit [lindex $gap 1]] ([inside_text $inside])" }
    }
    if {[llength $in_gaps]} { lappend gap_nets [plain [$net getName]] }
    if {$found eq ""} continue
    dict incr halo_counts $kind
    lappend halo_rows [list [lit [plain [$net getName]]] $kind $found [expr {[llength $in_gaps] ? [join $in_gaps "; "] : "no"}]]
    fail halos "$kind [plain [$net getName]] [string map {`` ""} $found]"
}
foreach inst $halo_cells {
    set found [cell_verdict $inst]
    if {$found eq ""} continue
    dict incr halo_counts cell
    lappend halo_rows [list [lit [plain [$inst getName]]] "[base_class $inst] cell" $found -]
    fail halos "[base_class $inst] [plain [$inst getName]] [string map {`` ""} $found]"
}
set gap_text [join [lmap gap $gaps { format "%.2f um between %s and %s" [um [lindex $gap 3]] [lit [lindex $gap 0]] [lit [lindex $gap 1]] }] ", "]
para "The [llength $top_nets] top nets, [expr {[llength $halo_nets] - [llength $top_nets]}] further tap input nets and\
      [llength $halo_cells] cells of the top and the taps are held against every macro and its $macro_halo um halo.\
      A net is judged on its wire's centreline, a cell on its box.\
      [expr {[llength $gaps] ? "The gaps between macros that are no wider than two halos ($gap_text) lie wholly inside\
      both halos, so a wire through one of them is in a halo and fails." : "No two macros are closer than two halos."}]"
if {[llength $halo_rows]} {
    para "[llength $halo_rows] of them lie over a macro or in its halo, where none may:"
    table {Object Kind {Over a macro or in its halo (um)} {Through a gap between macros (um)}} $halo_rows
} else {
    para "None of them lies over a macro or in its halo."
}
puts "clock halos: [dict get $halo_counts {top net}] of [llength $top_nets] top nets,\
      [dict get $halo_counts {tap input net}] of [expr {[llength $halo_nets] - [llength $top_nets]}] further tap input nets and\
      [dict get $halo_counts cell] of [llength $halo_cells] cells over a macro or in its $macro_halo um halo (none allowed);\
      [llength $gap_nets] nets through [llength $gaps] gaps between macros inside both halos[expr {[llength $gap_nets] ? ": [join $gap_nets {, }]" : ""}]"

# WEST STRIP
# Release 1.4's only routing overflow lay in the strip between the die's west edge and the
# sample banks, where a clock net ran round a bank. The strip spans both banks' height, and a
# net that has wire in the channel between the banks and wire beside a bank on the west or over
# it has gone round that bank instead of leaving by the channel's east mouth.
heading "West strip and sample banks" -
set banks {}
foreach pattern $sample_banks {
    set found [lmap macro $macros { if {[string match $pattern [plain [[lindex $macro 0] getName]]]} { set macro } else continue }]
    if {[llength $found] == 1} { lappend banks [lindex $found 0] } else { fail banks "$pattern matches [llength $found] macros" }
}
set strip_rows {}
set round_rows {}
set strip_total 0
set round_west 0
if {[llength $banks] == 2} {
    set die [$block getDieArea]
    lassign [lsort -integer -index {1 1} $banks] lower upper
    lassign [lindex $lower 1] lower_x0 lower_y0 lower_x1 lower_y1
    lassign [lindex $upper 1] upper_x0 upper_y0 upper_x1 upper_y1
    set strip [list [$die xMin] $lower_y0 [expr {min($lower_x0, $upper_x0)}] $upper_y1]
    set channel [list [$die xMin] $lower_y1 [expr {max($lower_x1, $upper_x1)}] $upper_y0]
    if {$upper_y0 <= $lower_y1} { fail banks "the sample banks overlap in height and leave no channel between them" }
    foreach net $tree_nets {
        set source [dict get $driver $net]
        set source_text [expr {$source eq "" ? [lit $clock_port] : [lit [plain [$source getName]]]}]
        set inside [length_inside $net $strip]
        if {[dict size $inside]} {
            set length [tcl::mathop::+ 0 {*}[dict values $inside]]
            set strip_total [expr {$strip_total + $length}]
            lappend strip_rows [list [lit [plain [$net getName]]] $source_text [format %.1f [um $length]] [inside_text $inside]]
        }
        if {![dict size [length_inside $net $channel]]} continue
        foreach bank [list $lower $upper] {
            lassign $bank inst box
            lassign $box x0 y0 x1 y1
            set beside [length_inside $net [list [$die xMin] $y0 $x0 $y1]]
            set over [length_inside $net $box [pin_boxes $net $inst]]
            if {![dict size $beside] && ![dict size $over]} continue
            if {[dict size $beside]} { incr round_west }
            lappend round_rows [list [lit [plain [$net getName]]] $source_text [lit [plain [$inst getName]]] \
                [expr {[dict size $beside] ? [inside_text $beside] : "none"}] [expr {[dict size $over] ? [inside_text $over] : "none"}]]
        }
    }
    para [format "The strip runs from the die's west edge at x = %.2f um to the sample banks' west edge at %.2f um,\
          from y = %.2f to %.2f um over both banks, and the channel between the banks from y = %.2f to %.2f um\
          as far east as the banks reach (x = %.2f um). Lengths are taken on the wires' centrelines." \
          [um [lindex $strip 0]] [um [lindex $strip 2]] [um [lindex $strip 1]] [um [lindex $strip 3]] \
          [um [lindex $channel 1]] [um [lindex $channel 3]] [um [lindex $channel 2]]]
    if {[llength $strip_rows]} {
        para "[llength $strip_rows] clock nets carry [format %.1f [um $strip_total]] um of wire in the strip:"
        table {Net Driver {Length (um)} {Layers (um)}} [lsort -real -decreasing -index 2 $strip_rows]
    } else {
        para "No clock net has wire in the strip."
    }
    if {[llength $round_rows]} {
        para "$round_west clock nets run from the channel round a sample bank on the west. [llength $round_rows] nets\
              with wire in the channel also have wire beside a bank on the west or over it, other than\
              within 1 um of a pin of that bank:"
        table {Net Driver Bank {Beside it on the west (um)} {Over it (um)}} $round_rows
    } else {
        para "No clock net runs from the channel round a sample bank on the west or over one."
    }
}
puts "clock west strip: [format %.1f [um $strip_total]] um on [llength $strip_rows] nets;\
      $round_west nets from the channel round a sample bank on the west, [expr {[llength $round_rows] - $round_west}] more over one"

# PATHS BELOW THE GATES
heading "Latest sink below each gate" -
para "In the order of the gate table."
foreach row $gate_rows {
    lassign $row gate
    stage_table "Below [lit [plain [$gate getName]]]" [lindex $row 11]
}

# REQUESTED SINKS
if {[info exists ::env(ANALYSIS_SINKS)] && [llength $::env(ANALYSIS_SINKS)]} {
    heading "Requested sinks" -
    foreach label $::env(ANALYSIS_SINKS) {
        set found ""
        foreach iterm $sinks { if {[pin_name $iterm] eq $label} { set found $iterm; break } }
        if {$found eq ""} { fail sinks "$label is not a clock sink of this layout"; continue }
        stage_table [lit $label] $found
    }
}

# VERDICT
# A failed analysis still writes its report, under another name, so that the tables show what
# failed and no reader takes the failed report for a passing one.
para "Written in [expr {[clock seconds] - $started}] s."
set written $::env(ANALYSIS_REPORT)
file delete -force $written [file rootname $written]_failed.rst
if {[llength $failures]} {
    set written [file rootname $written]_failed.rst
    set report [linsert $report 3 "This analysis failed on [llength $failures] items:" "" \
        {*}[lmap line $failures { string cat "- " [string map {`` ""} $line] }] ""]
}
file mkdir [file dirname $written]
set file [open $written w]
puts $file [join $report \n]
close $file
if {[llength $failures]} {
    puts "CLOCK ANALYSIS FAILED: [llength $failures] items, report written to $written"
    exit 1
}
puts "clock analysis written to $written"
exit 0
