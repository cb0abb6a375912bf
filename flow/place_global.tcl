source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SAMPLE CHANNEL
# The banks' pins face the channel between them, but the placer's wire-length estimate does not
# see the way round a 700 um macro. Left free, some input registers of the even bank landed north
# of it, and their nets ran 1.4 mm round its east end. Those registers are moved back into the
# channel before legalization. A region would do it too, but keeps every other cell out of the
# channel, which then overflowed at its mouth. The same pull drew the register of adc_valid,
# whose loads sit at the mouth, 700 um from its pin, and the pin then carried that wire, which a
# Liberty view lumps into one capacitance. So the pin registers also stand within reach of the
# west edge, where their pins are.
lassign $sample_banks even_pattern odd_pattern
set even_box [[find_macro $block $even_pattern] getBBox]
set odd_box [[find_macro $block $odd_pattern] getBBox]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set channel_low [expr {[$odd_box yMax] + $halo}]
set channel_high [expr {[$even_box yMin] - $halo}]
set channel_east [expr {[$even_box xMax] + $halo}]
set register_east [expr {min($channel_east, [[$block getCoreArea] xMin] + round($sample_port_reach * $dbu))}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    foreach pattern $sample_channel_cells {
        if {![string match $pattern [$inst getName]]} { continue }
        lassign [$inst getLocation] x y
        set height [[$inst getMaster] getHeight]
        set inside_y [expr {min(max($y, $channel_low), $channel_high - $height)}]
        set inside_x [expr {min($x, $register_east)}]
        if {$inside_x != $x || $inside_y != $y} {
            $inst setLocation $inside_x $inside_y
            incr moved
        }
        break
    }
}
puts "sample channel: $moved pin registers moved back between the banks"

# SPARE CELLS
# Spare flops are made before the chains are stitched, so that they join them by place.
source [file join [file dirname [info script]] spares.tcl]

# SCAN CHAINS
stitch_scan_chains $block $scan_cell_map $scan_chains $sync_first_stage

# DESIGN REPAIR
# Every switching port gets a buffer at its pin. scan_en is held by case analysis, which
# buffer_ports passes over, and gets its tree from the fan-out repair.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# CONSTANT NETS
# Repair gives every tied SRAM input a tie cell of its own, some 1,370 cells, and the placer
# buffered the one tie cell that holds the reset pins of some 4,000 flops without a reset through
# a tree of over 700 buffers. Each constant is rebuilt instead: its repeaters go, and its loads
# are grouped by place, up to the fan-out limit, each group on one tie cell at its centre. The tie
# cells and their nets are kept from later repairs, which would split them again. Spare ties are
# kept already and stay as they are.
proc rebuild_constant_nets {block fanout} {
    set db [ord::get_db]
    set masters {0 sg13g2_tielo 1 sg13g2_tiehi}
    set points {}
    set ties {0 {} 1 {}}
    set repeaters_removed 0
    set tie_cells [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni [dict values $masters] || [$inst isDoNotTouch]} continue
        set inst
    }]
    foreach inst $tie_cells {
        set master [[$inst getMaster] getName]
        set net [[cell_output $inst] getNet]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        lassign [tree_loads $net] loads repeaters
        set nets [concat $net [lmap repeater $repeaters { [cell_output $repeater] getNet }]]
        if {[llength [concat {*}[lmap each $nets { $each getBTerms }]]]} continue
        set value [expr {$master eq "sg13g2_tiehi"}]
        dict lappend ties $value $inst
        foreach load $loads {
            lassign $load iterm parity
            $iterm disconnect
            set inst [$iterm getInst]
            set owner [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}]
            dict lappend points [list [expr {$value ^ $parity}] $owner] [concat [iterm_centre $iterm] [list $iterm]]
        }
        foreach repeater $repeaters {
            odb::dbInst_destroy $repeater
            incr repeaters_removed
        }
        foreach each [lrange $nets 1 end] { odb::dbNet_destroy $each }
    }

    # Groups keep to one SRAM's pins or to the cells. An SRAM's groups also keep to a short span,
    # since its inputs allow 0.38 ns edges and a tie net of 8 byte-mask pins spread along a bank
    # reached 0.43 ns.
    proc short_groups {points fanout span} {
        set groups {}
        foreach group [split_points $points $fanout] {
            set xs [lmap point $group { lindex $point 0 }]
            set ys [lmap point $group { lindex $point 1 }]
            set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
            if {$wide > $span && [llength $group] > 1} {
                lappend groups {*}[short_groups $group [expr {([llength $group] + 1) / 2}] $span]
            } else {
                lappend groups $group
            }
        }
        return $groups
    }
    set kept {}
    set added 0
    dict for {value master} $masters {
        set free [dict get $ties $value]
        set index 0
        set all {}
        set groups {}
        dict for {key members} $points {
            if {[lindex $key 0] != $value} continue
            lappend all {*}$members
            lappend groups {*}[short_groups $members $fanout [expr {[lindex $key 1] eq "" ? Inf : $::tie_span}]]
        }
        foreach group $groups {
            lassign [centre_of $group] x y
            set best ""
            set nearest 0
            foreach inst $free {
                lassign [$inst getLocation] tie_x tie_y
                set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
                if {$best eq "" || $distance < $nearest} { set best $inst; set nearest $distance }
            }
            if {$best eq ""} {
                set best [odb::dbInst_create $block [$db findMaster $master] constant_${value}_tie_$index]
                $best setLocation $x $y
                $best setPlacementStatus PLACED
                [cell_output $best] connect [odb::dbNet_create $block constant_${value}_net_$index]
                incr added
            } else {
                set free [lsearch -all -inline -not -exact $free $best]
            }
            set net [[cell_output $best] getNet]
            foreach point $group { [lindex $point 2] connect $net }
            lappend kept $best
            incr index
        }
        foreach inst $free {
            set net [[cell_output $inst] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        }
        puts "constant $value: [llength $all] pins on [llength [dict get $ties $value]] tie cells now on $index ($added new)"
    }
    puts "constant nets: $repeaters_removed repeaters removed"
    global_connect
    set_dont_touch [lmap inst $kept { $inst getName }]
    set_dont_touch [get_nets [lmap inst $kept { [[cell_output $inst] getNet] getName }]]
}
rebuild_constant_nets $block $tie_fanout

# TAPPED NETS
# The revised arbitration adds loads to these nets, so each keeps at most eco_tapped_loads; the
# loads farthest from the driver move behind buffers of up to that many loads each. The buffers
# are kept from later repairs, which would otherwise remove them and merge the loads again.
# Setup repair clones gates and so adds loads, and the split is run again after it.
proc split_tapped_nets {stage} {
    set block $::block
    set dbu [$block getDbUnitsPerMicron]
    set tap_buffers {}
    foreach net [$block getNets] {
        set name [$net getName]
        set tapped 0
        foreach pattern $::eco_tapped_nets { if {[string match $pattern $name]} { set tapped 1; break } }
        if {!$tapped || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] <= $::eco_tapped_loads} continue
        if {$driver eq "" || [[[lindex $loads 0] getMTerm] getName] in {CLK RESET_B SCE}} continue
        lassign [$driver getAvgXY] ok dx dy
        set keyed {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] ok x y
            lappend keyed [list [expr {hypot($x - $dx, $y - $dy)}] $iterm]
        }
        set loads [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
        set limit $::eco_tapped_loads
        for {set buffers 1} {$limit - $buffers + $buffers * $limit < [llength $loads]} {incr buffers} {}
        set keep [expr {$limit - $buffers}]
        if {$keep < 0} { error "tapped net $name has [llength $loads] loads, too many to split once" }
        set base [string map {\\ {} [ _ ] _ . _} $name]_$stage
        for {set index 0} {$index < $buffers} {incr index} {
            set first [expr {$keep + $index * $limit}]
            set far [lrange $loads $first [expr {$first + $limit - 1}]]
            set sum_x 0
            set sum_y 0
            foreach iterm $far {
                lassign [$iterm getAvgXY] ok x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set pins [lmap iterm $far { get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] }]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
                -location [list [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]] \
                -buffer_name ${base}_tap_$index -net_name ${base}_tap_net_$index]
            lappend tap_buffers [get_full_name $buffer]
        }
        puts "tapped net $name: [llength $loads] loads, $buffers buffers, $keep loads kept on the driver"
    }
    if {[llength $tap_buffers]} { set_dont_touch $tap_buffers }
    puts "tapped nets after $stage: [llength $tap_buffers] buffers inserted"
}
split_tapped_nets design

# TIMING REPAIR
# A light setup repair at the slow corner mends the few long wires that the placer leaves
# between a cone and its register, so that the clock tree starts from a placement that meets.
repair_timing -setup -setup_margin $setup_margin_placed
split_tapped_nets timing

# PORT BUFFERS
# The setup repair can rebuffer a port's net and leave its first cell far from the pin: the
# buffer of adc_valid went 417 um into the sample channel, and a Liberty view, which lumps the
# pin's wire into one capacitance, then read its setup and hold 4 to 6 ps optimistic. The first
# cell behind every input pin with one load moves back beside the pin.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set master [$inst getMaster]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) <= round($port_buffer_reach * $dbu)} continue
    $inst setLocation $x $y
    incr moved
}
puts "port buffers: $moved moved back beside their pins"

write_db $::env(FLOW_DB_OUT)
