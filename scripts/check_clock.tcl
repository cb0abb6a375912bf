# Holds the clock tree and the scan enable and reset trees of a layout to the plan's budgets, in one mode
# at one corner. Run in openroad with CHECK_DEF, CHECK_LEFS, CHECK_LIBS, CHECK_SDC, CHECK_CONFIG,
# CHECK_SPEF, CHECK_SCENE (label), CHECK_BUDGET (1 where insertion and skew are judged) and
# CHECK_RELEASE (1 on the release layout and its revision, where skew also meets release 1.5's).
# CHECK_SINKS_OUT names a file for the sink pins, and CHECK_BASE_SINKS the base's list, which a
# revision's sinks must equal. Exits 1 on any failure.

foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_SPEF CHECK_CONFIG CHECK_SCENE CHECK_BUDGET CHECK_RELEASE} {
    if {![info exists ::env($name)]} { puts "FAIL setup: $name is not set"; exit 1 }
}
source $::env(CHECK_CONFIG)
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene $::env(CHECK_SCENE)
set failures 0

# Parasitics go in before the constraints: read after a propagated clock with reference pins,
# every annotated net would time the design again. The slow and fast corners read the copies
# with their corner's capacitance scale, which the final stage writes beside the nominal file.
set spef $::env(CHECK_SPEF)
set corner [lindex [split $scene /] 1]
if {$corner in {slow fast}} {
    set spef [file rootname $spef]_$corner.spef
    if {![file exists $spef]} { error "no $corner corner parasitics $spef" }
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $::scene $item: $detail"
    if {!$ok} { incr ::failures }
}
proc ns {value} { format %.3f $value }
proc shown {value} { if {$value eq ""} { return - }; return $value }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# CLOCK NETWORK
# Nets are followed from the clock port through buffers, inverters and clock gates. Register
# and SRAM clock pins end the walk and are the sinks.
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc is_repeater {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }
proc input_loads {net} { lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue } }
# The database keeps the DEF's escapes in names; the timer does not.
proc pin_name {iterm} { string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

set register_clocks [dict create]
foreach pin [all_registers -clock_pins] { dict set register_clocks [get_full_name $pin] 1 }
set tree_nets {}
set leaf_sinks [dict create]
set tree_pins {}
set sinks {}
set gates {}
set depth [dict create [[$block findBTerm $clock_port] getNet] 0]
set behind_gate [dict create [[$block findBTerm $clock_port] getNet] ""]
set queue [list [[$block findBTerm $clock_port] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend tree_nets $net
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lappend tree_pins $iterm
        if {[$master isBlock] || ([dict exists $register_clocks [pin_name $iterm]] && [$master getName] ne $clock_gate_cell)} {
            lappend sinks [list $iterm [dict get $depth $net] [dict get $behind_gate $net]]
            dict incr leaf_sinks [$net getName]
            continue
        }
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lappend tree_pins $output
        set next [$output getNet]
        if {[dict exists $depth $next]} continue
        if {[$master getName] eq $clock_gate_cell} {
            lappend gates $inst
            dict set behind_gate $next [$inst getName]
        } else {
            dict set behind_gate $next [dict get $behind_gate $net]
        }
        dict set depth $next [expr {[dict get $depth $net] + 1}]
        lappend queue $next
    }
}
puts "clock network of $clock_port: [llength $tree_nets] nets, [llength $sinks] sinks, [llength $gates] clock gates"
verdict [expr {[llength $sinks] > 0}] sinks "[llength $sinks] register and SRAM clock pins"

# SINKS AGAINST THE BASE
# A revision may only take flops that are sinks already, so its sink pins must be the base's.
set sink_names [lsort -unique [lmap sink $sinks { pin_name [lindex $sink 0] }]]
if {[info exists ::env(CHECK_SINKS_OUT)]} {
    set out [open $::env(CHECK_SINKS_OUT) w]
    puts $out [join $sink_names \n]
    close $out
}
if {[info exists ::env(CHECK_BASE_SINKS)]} {
    set base_list $::env(CHECK_BASE_SINKS)
    if {$base_list eq "" || ![file readable $base_list]} {
        verdict 0 base_sinks "no base sink list '$base_list'"
    } else {
        set in [open $base_list]
        set base_names [lsort -unique [lsearch -all -inline -not [split [read $in] \n] {}]]
        close $in
        set added [lmap name $sink_names { if {[lsearch -sorted $base_names $name] < 0} { set name } else continue }]
        set removed [lmap name $base_names { if {[lsearch -sorted $sink_names $name] < 0} { set name } else continue }]
        foreach kind {added removed} {
            set names [set $kind]
            set shown_$kind "[llength $names] $kind[expr {[llength $names] ? " ([join [lrange $names 0 3] " "])" : ""}]"
        }
        verdict [expr {[llength $base_names] && ![llength $added] && ![llength $removed]}] base_sinks \
            "[llength $sink_names] sink pins against the base's [llength $base_names] in $base_list, $shown_added, $shown_removed"
    }
}

# INSERTION DELAY AND SKEW
# The late arrival of the rising edge at every sink, derates as the constraints set them.
set arrivals {}
set early ""
set late ""
foreach sink $sinks {
    lassign $sink iterm level gate
    set time [get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise]
    if {$time eq "" || ![string is double $time]} { verdict 0 arrival "[pin_name $iterm] has no arrival"; continue }
    lappend arrivals [list $time $iterm $level $gate]
    if {$early eq "" || $time < [lindex $early 0]} { set early [list $time [pin_name $iterm]] }
    if {$late eq "" || $time > [lindex $late 0]} { set late [list $time [pin_name $iterm] $iterm] }
}
if {[llength $arrivals]} {
    set insertion [lindex $late 0]
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    set detail_insertion "[ns $insertion] ns at [lindex $late 1], limit $clock_insertion_max ns"
    set detail_skew "[ns $skew] ns, from [ns [lindex $early 0]] at [lindex $early 1], limit $clock_skew_max ns"
    if {$::env(CHECK_BUDGET)} {
        verdict [expr {$insertion <= $clock_insertion_max}] insertion $detail_insertion
        verdict [expr {$skew <= $clock_skew_max}] skew $detail_skew
    } else {
        puts "NOTE $scene insertion: $detail_insertion (judged at the slow corner)"
        puts "NOTE $scene skew: $detail_skew (judged at the slow corner)"
    }

    # Leaf of the latest sink
    foreach iterm [[[lindex $late 2] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { puts "NOTE $scene latest_leaf: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) drives [lindex $late 1]" }
    }

    # The release limit is release 1.5's printed skew, so it is judged to the picosecond.
    set detail_release "[ns $skew] ns, limit $clock_skew_release_max ns on the release layout and its revision"
    if {$::env(CHECK_BUDGET) && $::env(CHECK_RELEASE)} {
        verdict [expr {round($skew * 1000) <= round($clock_skew_release_max * 1000)}] skew_release $detail_release
    } else {
        puts "NOTE $scene skew_release: $detail_release (judged there at the slow corner)"
    }

    # Gated branches against free ones, and the SRAMs against the registers.
    set free {}
    set by_gate {}
    set srams {}
    foreach item $arrivals {
        lassign $item time iterm level gate
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend srams $time }
        if {$gate eq ""} { lappend free $time } else { dict lappend by_gate $gate [list $time $iterm] }
    }
    set free_mean [mean $free]
    puts "NOTE $scene free registers: mean arrival [ns $free_mean] ns over [llength $free] sinks"
    if {[llength $srams]} {
        set sram_low [tcl::mathfunc::min {*}$srams]
        set sram_high [tcl::mathfunc::max {*}$srams]
        verdict [expr {$sram_low >= [lindex $early 0] && $sram_high <= [lindex $late 0] && abs([mean $srams] - $free_mean) <= $clock_skew_max / 2}] sram_clocks \
            "[llength $srams] SRAM clock pins at [ns $sram_low] to [ns $sram_high] ns, registers' mean [ns $free_mean] ns"
    }
}

# CLOCK GATES
# One GATE line a gate: its branch's sinks, their latest arrival and their mean against the free
# registers, the gate's distance from the centre of its sinks, and the setup and hold slack of its
# enable, which is checked against the clock at the gate and so earlier than at its registers.
# A gate below another gate counts only the sinks below itself.
set gate_enable_pin GATE
if {![info exists by_gate]} { set by_gate {}; set free_mean 0.0 }
set latest_branch {}
set worst_setup {}
set worst_hold {}
set negative {}
set untimed 0
set offsets {}
set farthest {}
foreach gate $gates {
    set name [string map {\\ ""} [$gate getName]]
    set branch [expr {[dict exists $by_gate [$gate getName]] ? [dict get $by_gate [$gate getName]] : {}}]
    set times [lmap item $branch { lindex $item 0 }]
    set insertion [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}]
    set offset [expr {[llength $times] ? [mean $times] - $free_mean : ""}]
    if {$offset ne ""} { lappend offsets $offset }
    if {$insertion ne "" && (![llength $latest_branch] || $insertion > [lindex $latest_branch 0])} { set latest_branch [list $insertion $name] }

    set distance ""
    if {[llength $branch]} {
        set xs [lmap item $branch { set box [[[lindex $item 1] getInst] getBBox]; expr {([$box xMin] + [$box xMax]) / 2.0} }]
        set ys [lmap item $branch { set box [[[lindex $item 1] getInst] getBBox]; expr {([$box yMin] + [$box yMax]) / 2.0} }]
        set box [$gate getBBox]
        set distance [format %.1f [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - [mean $xs], ([$box yMin] + [$box yMax]) / 2.0 - [mean $ys]) / $dbu}]]
        if {![llength $farthest] || $distance > [lindex $farthest 0]} { set farthest [list $distance $name] }
    }

    set enable [sta::find_pin [pin_name [$gate findITerm $gate_enable_pin]]]
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    foreach {kind slack} [list setup $setup hold $hold] {
        if {![string is double -strict $slack] || abs($slack) > 1e6} { incr untimed; set $kind untimed; continue }
        set worst [set worst_$kind]
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst_$kind [list $slack $name] }
        if {$slack < 0} { lappend negative "$name $kind [ns $slack]" }
    }
    if {$insertion ne ""} { set insertion [ns $insertion]; set offset [format %+.3f $offset] }
    foreach kind {setup hold} { if {[set $kind] ne "untimed"} { set $kind [ns [set $kind]] } }
    puts "GATE $scene $name sinks [llength $branch] insertion [shown $insertion] offset [shown $offset]\
          distance_um [shown $distance] setup $setup hold $hold"
}
if {[llength $gates]} {
    if {[llength $offsets]} {
        puts "NOTE $scene gated branches: [llength $offsets] of [llength $gates] gates have sinks below them, mean arrival\
              [format %+.3f [tcl::mathfunc::min {*}$offsets]] to [format %+.3f [tcl::mathfunc::max {*}$offsets]] ns against the free registers"
    }
    if {[llength $farthest]} {
        puts "NOTE $scene gate places: farthest from the centre of its sinks [lindex $farthest 1], [lindex $farthest 0] um"
    }
    set detail_branch [expr {[llength $latest_branch] ? "latest gated sink at [ns [lindex $latest_branch 0]] ns, below [lindex $latest_branch 1], limit $clock_insertion_max ns" : "no sinks below any gate"}]
    if {$::env(CHECK_BUDGET)} {
        verdict [expr {[llength $latest_branch] && [lindex $latest_branch 0] <= $clock_insertion_max}] gated_insertion $detail_branch
    } else {
        puts "NOTE $scene gated_insertion: $detail_branch (judged at the slow corner)"
    }
    set detail_setup [expr {[llength $worst_setup] ? "worst setup [ns [lindex $worst_setup 0]] ns at [lindex $worst_setup 1]" : "no setup check"}]
    set detail_hold [expr {[llength $worst_hold] ? "worst hold [ns [lindex $worst_hold 0]] ns at [lindex $worst_hold 1]" : "no hold check"}]
    verdict [expr {![llength $negative] && [llength $worst_setup] && [llength $worst_hold]}] gate_enables \
        "[llength $gates] enables, $detail_setup, $detail_hold, $untimed checks untimed, [llength $negative] negative: [lrange $negative 0 3]"
}

# SLEW
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach iterm $tree_pins {
    set slew [get_property [sta::find_pin [pin_name $iterm]] slew_max]
    if {$slew eq "" || ![string is double $slew]} continue
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [pin_name $iterm] }
    if {$slew > $clock_slew_max} { incr slow_pins }
}
verdict [expr {$slow_pins == 0}] slew "[llength $tree_pins] tree pins, worst [ns $worst_slew] ns at $worst_pin, $slow_pins over $clock_slew_max ns"

# STRUCTURE
# The port drives the trunk alone (repeaters with one load each), the trunk ends at the core
# centre, where it may end in several buffers side by side, every gate drives one buffer, and
# no tree net drives more than the fan-out limit.
set port_loads [input_loads [[$block findBTerm $clock_port] getNet]]
set trunk {}
set net [[$block findBTerm $clock_port] getNet]
while {[llength [set loads [input_loads $net]]] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} break
    lappend trunk $inst
    set net [[output_iterm $inst] getNet]
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
# The tree builder may put its own root after the trunk, so the trunk ends at the repeater of
# the chain nearest the centre. Repeaters that together take the chain's last net count as one
# more stage, at the distance of the farthest of them.
proc centre_gap {inst} {
    set box [$inst getBBox]
    expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $::centre_x, ([$box yMin] + [$box yMax]) / 2.0 - $::centre_y) / $::dbu}
}
if {[llength $trunk]} {
    set off ""
    set index 0
    foreach inst $trunk {
        incr index
        set gap [centre_gap $inst]
        if {$off eq "" || $gap < $off} { set off $gap; set nearest $index }
    }
    set ends [lmap iterm [input_loads [[output_iterm [lindex $trunk end]] getNet]] { $iterm getInst }]
    if {[llength $ends] > 1 && [llength [lsearch -all -regexp [lmap inst $ends { [$inst getMaster] getName }] {^sg13g2_(buf|inv)_}]] == [llength $ends]} {
        set gap [tcl::mathfunc::max {*}[lmap inst $ends { centre_gap $inst }]]
        if {$gap < $off} { set off $gap; set nearest "[expr {[llength $trunk] + 1}] ([llength $ends] side by side)" }
    }
    verdict [expr {$off <= 50.0}] trunk "[llength $trunk] repeaters from the pin, repeater $nearest [format %.1f $off] um from the core centre"
} else {
    verdict 0 trunk "the clock port drives [llength $port_loads] pins and no trunk buffer"
}

# TRUNK BUFFER INPUTS
# The trunk buffers take the chain's last net. Its driver alone sets their edge.
if {[llength $trunk]} {
    set driver [lindex $trunk end]
    set trunk_net [[output_iterm $driver] getNet]
    set trunk_inputs [input_loads $trunk_net]
    set worst_input 0.0
    set worst_input_pin -
    set faults {}
    foreach iterm $trunk_inputs {
        set slew [get_property [sta::find_pin [pin_name $iterm]] slew_max]
        if {![is_repeater [$iterm getInst]]} { lappend faults "[pin_name $iterm] is no buffer"; continue }
        if {![string is double -strict $slew]} { lappend faults "no transition at [pin_name $iterm]"; continue }
        if {$slew >= $worst_input} { set worst_input $slew; set worst_input_pin [pin_name $iterm] }
    }
    verdict [expr {[llength $trunk_inputs] && ![llength $faults] && $worst_input <= $clock_trunk_slew_max}] trunk_inputs \
        "[llength $trunk_inputs] trunk buffers on [$trunk_net getName], driven by [$driver getName] ([[$driver getMaster] getName]),\
         worst [ns $worst_input] ns at $worst_input_pin, limit $clock_trunk_slew_max ns[expr {[llength $faults] ? ": [join [lrange $faults 0 3] ", "]" : ""}]"
} else {
    verdict 0 trunk_inputs "no trunk from the clock port"
}

set gate_faults {}
foreach gate $gates {
    set loads [input_loads [[output_iterm $gate] getNet]]
    if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        lappend gate_faults "[$gate getName] drives [llength $loads] pins"
    }
}
verdict [expr {![llength $gate_faults]}] gate_buffers "[llength $gates] clock gates, each driving one buffer: [lrange $gate_faults 0 3]"

# Every leaf stays within the limit too, which the revision relies on.
set wide {}
set widest 0
foreach net $tree_nets {
    set count [llength [input_loads $net]]
    set widest [expr {max($widest, $count)}]
    if {$count > $leaf_fanout} { lappend wide "[$net getName] $count" }
}
set most_sinks [expr {[dict size $leaf_sinks] ? [tcl::mathfunc::max {*}[dict values $leaf_sinks]] : 0}]
verdict [expr {![llength $wide] && $most_sinks <= $leaf_fanout}] fanout \
    "largest tree fan-out $widest, limit $leaf_fanout, every leaf at $leaf_fanout sinks or fewer\
     ([dict size $leaf_sinks] leaves, at most $most_sinks sinks): [lrange $wide 0 5]"

# A spare flop that a revision takes must see every clock edge, so no clock gate may stand
# between it and the port.
set spare_flops 0
set gated_spares {}
foreach inst [$block getInsts] {
    if {![string match spare_*_flop* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    incr spare_flops
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $behind_gate $net] || [dict get $behind_gate $net] ne ""} {
        lappend gated_spares [$inst getName]
    }
}
verdict [expr {$spare_flops && ![llength $gated_spares]}] spare_flop_leaves \
    "$spare_flops spare flops, [llength $gated_spares] not on an ungated leaf: [lrange $gated_spares 0 5]"

# BUFFER TREES
# scan_en and the synchronized reset reach their loads through buffer trees built by location.
# A tree of N loads at fan-out f needs ceil(log_f N) levels, its root buffer included, and the
# builder's clusters reach exactly that, so a deeper tree is a chain left by repair or a hand edit.

# Loads behind the repeaters of a net, repeater levels, and the largest fan-out at each level
# from the source net on.
proc tree_shape {net} {
    set loads {}
    set fanouts {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        set widest 0
        foreach net $frontier {
            set pins [input_loads $net]
            set widest [expr {max($widest, [llength $pins])}]
            foreach iterm $pins {
                set inst [$iterm getInst]
                set output [output_iterm $inst]
                if {[is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                } else {
                    lappend loads $iterm
                }
            }
        }
        lappend fanouts $widest
        set frontier $next
    }
    list $loads [expr {[llength $fanouts] - 1}] $fanouts
}
proc planned_levels {loads fanout} {
    set levels 1
    for {set reach $fanout} {$reach < $loads} {set reach [expr {$reach * $fanout}]} { incr levels }
    return $levels
}

# The synchronized reset is the net, at the synchronizer's last flop or one gate after it (the
# scan mode hold), with the most loads. On some placements a root buffer stands ahead of that
# gate, so the gate is looked for behind the flop's repeaters.
proc reset_source {block pattern} {
    set flops [lmap inst [$block getInsts] { if {[string match $pattern [$inst getName]]} { set inst } else continue }]
    if {[llength $flops] != 1} { return NULL }
    set output [[output_iterm [lindex $flops 0]] getNet]
    if {$output eq "NULL"} { return NULL }
    set candidates [list $output]
    foreach iterm [lindex [tree_shape $output] 0] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [is_repeater $inst]} continue
        set next [output_iterm $inst]
        if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend candidates [$next getNet] }
    }
    set best NULL
    set most 0
    foreach net $candidates {
        set count [llength [lindex [tree_shape $net] 0]]
        if {$count > $most} { set best $net; set most $count }
    }
    return $best
}

set trees [list scan_enable [[$block findBTerm $scan_enable] getNet] $scan_tree_fanout \
                reset [reset_source $block $reset_sync_output] $reset_tree_fanout]
puts [format "TREE %-12s %-16s %6s %7s %6s  %s" tree source loads levels bound "largest fan-out by level"]
foreach {tree net fanout} $trees {
    if {$net eq "NULL"} {
        verdict 0 ${tree}_tree "no source net found"
        continue
    }
    lassign [tree_shape $net] loads levels fanouts
    set bound [planned_levels [llength $loads] $fanout]
    set widest [tcl::mathfunc::max {*}$fanouts]
    puts [format "TREE %-12s %-16s %6d %7d %6d  %s" $tree [$net getName] [llength $loads] $levels $bound $fanouts]
    verdict [expr {[llength $loads] && $widest <= $fanout && $levels <= $bound}] ${tree}_tree \
        "[$net getName] reaches [llength $loads] pins through $levels levels, at most $bound planned, largest fan-out $widest, limit $fanout"
    if {$tree ne "reset"} continue

    # Release of the reset, against the clock at each register.
    set recovery {}
    set removal {}
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
        set pin [sta::find_pin [pin_name $iterm]]
        foreach {kind property} {recovery slack_max removal slack_min} {
            set slack [get_property $pin $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} continue
            if {![llength [set $kind]] || $slack < [lindex [set $kind] 0]} { set $kind [list $slack [pin_name $iterm]] }
        }
    }
    foreach kind {recovery removal} {
        set worst [set $kind]
        puts "NOTE $scene reset_$kind: [expr {[llength $worst] ? "worst [ns [lindex $worst 0]] ns at [lindex $worst 1]" : "untimed"}]"
    }
}

# TREE EDGES
# Repair leaves both trees alone, so their edges are measured here against the 0.5 ns data
# transition limit, at every pin of their nets. scan_en is constant in both modes, and the timer
# computes no edges behind a constant, so its case value is lifted for this last measurement.
set data_slew_max 0.5
unset_case_analysis [get_ports $scan_enable]
foreach {tree net fanout} $trees {
    if {$net eq "NULL"} continue
    set pins 0
    set worst 0.0
    set worst_pin -
    set over 0
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach tree_net $frontier {
            foreach iterm [$tree_net getITerms] {
                set slew [get_property [sta::find_pin [pin_name $iterm]] slew_max]
                if {![string is double -strict $slew]} {
                    verdict 0 ${tree}_tree_slew "no transition at [pin_name $iterm]"
                    continue
                }
                incr pins
                if {$slew > $worst} { set worst $slew; set worst_pin [pin_name $iterm] }
                if {$slew > $data_slew_max} { incr over }
                set inst [$iterm getInst]
                set output [output_iterm $inst]
                if {[$iterm isInputSignal] && [is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set frontier $next
    }
    verdict [expr {$pins > 0 && $over == 0}] ${tree}_tree_slew \
        "$pins pins, worst [ns $worst] ns at $worst_pin, $over over $data_slew_max ns"
}

puts [expr {$failures ? "CLOCK CHECK FAILED $scene: $failures items" : "CLOCK CHECK PASSED $scene"}]
exit [expr {$failures ? 1 : 0}]
