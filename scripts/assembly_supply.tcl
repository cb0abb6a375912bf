source $::env(ASSEMBLY_ARRANGEMENT)
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(ASSEMBLY_BLOCK_LEF)
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

set failures {}
proc fail {message} { lappend ::failures $message }

set strap_tech_layer [$tech findLayer $strap_layer]
set cut_layer [$tech findLayer $strap_via]
set below_layer [$cut_layer getLowerLayer]

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc inside {a b} {
    expr {[lindex $a 0] >= [lindex $b 0] && [lindex $a 2] <= [lindex $b 2] && [lindex $a 1] >= [lindex $b 1] && [lindex $a 3] <= [lindex $b 3]}
}

# CHIP STRAPS AND VIAS
# Every special wire of every net: straps on the strap layer, and the cuts of every via that
# has cuts on the strap via layer, each cut with the net of the wire that holds it.
set chip_straps {}
set cuts {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                if {[$sbox getTechLayer] eq $strap_tech_layer} {
                    lappend chip_straps [list [$net getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
                }
                continue
            }
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            set via_box [$via getBBox]
            set dx [expr {[$sbox xMin] - [$via_box xMin]}]
            set dy [expr {[$sbox yMin] - [$via_box yMin]}]
            set via_cuts {}
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne $cut_layer} continue
                lappend via_cuts [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
            if {[llength $via_cuts]} {
                lappend cuts [list [$net getName] [um [expr {([$sbox xMin] + [$sbox xMax]) / 2}]] [um [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] $via_cuts]
            }
        }
    }
}
if {![llength $chip_straps]} { fail "no $strap_layer strap in $::env(CHECK_DEF)" }

# INSTANCE STRAPS
# The straps come from the abstract's supply pins, placed as each instance is. A supply pin on
# another net than its own name is a failure of its own.
set instance_straps {}
set instance_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_cell} continue
    incr instance_count
    set transform [$inst getTransform]
    foreach net_name $supply_nets {
        set iterm [$inst findITerm $net_name]
        if {$iterm eq "NULL"} { fail "[$inst getName] has no supply pin $net_name"; continue }
        set connected [expr {[$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
        if {$connected ne $net_name} { fail "[$inst getName]/$net_name is on net $connected" }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $below_layer} continue
                set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $rect
                lappend instance_straps [list [$inst getName] $net_name [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
            }
        }
    }
}
if {$instance_count != [llength $instances]} { fail "$instance_count instances of $block_cell, [llength $instances] expected" }

# CROSSINGS
# A via feeds a strap when every one of its cuts lies on the strap and under a chip strap, and
# the via, the chip strap and the instance strap are all on one net. Any other via on the
# strap is a fault, and so is a strap fed by none.
set landed {}
set rows {}
foreach strap $instance_straps {
    lassign $strap inst_name net_name strap_box
    set good 0
    set bad {}
    set index -1
    foreach cut $cuts {
        incr index
        lassign $cut via_net x y via_cuts
        set touching 0
        set within 1
        foreach rect $via_cuts {
            if {[overlaps $rect $strap_box]} { set touching 1 }
            if {![inside $rect $strap_box]} { set within 0 }
        }
        if {!$touching} continue
        dict set landed $index 1
        set above {}
        set covered 1
        foreach rect $via_cuts {
            set under 0
            foreach chip_strap $chip_straps {
                lassign $chip_strap chip_net chip_box
                if {[overlaps $rect $chip_box]} {
                    lappend above $chip_net
                    if {[inside $rect $chip_box]} { set under 1 }
                }
            }
            if {!$under} { set covered 0 }
        }
        set above [lsort -unique $above]
        if {$within && $covered && $via_net eq $net_name && $above eq [list $net_name]} {
            incr good
        } else {
            lappend bad "via of $via_net at ($x, $y) under [expr {[llength $above] ? [join $above /] : {no}}] strap"
        }
    }
    set centre [um [expr {([lindex $strap_box 0] + [lindex $strap_box 2]) / 2}]]
    lappend rows [list $inst_name $net_name $centre $good [llength $bad]]
    if {$good == 0} { fail "$inst_name $net_name strap at x $centre is fed by no via of its own net" }
    foreach text $bad { fail "$inst_name $net_name strap at x $centre: $text" }
}
set index -1
foreach cut $cuts {
    incr index
    if {![dict exists $landed $index]} {
        lassign $cut via_net x y
        fail "$strap_via via of $via_net at ($x, $y) lands on no instance strap"
    }
}

# REPORT
set out [open $::env(CHECK_REPORT) w]
puts $out [join {instance net strap_x_um vias_own_net vias_faulty} \t]
foreach row $rows { puts $out [join $row \t] }
close $out
foreach inst_name $instances {
    foreach net_name $supply_nets {
        set counts {}
        foreach row $rows {
            if {[lindex $row 0] eq $inst_name && [lindex $row 1] eq $net_name} { lappend counts [lindex $row 3] }
        }
        if {![llength $counts]} { fail "$inst_name has no $net_name strap on $below_layer"; continue }
        puts [format "SUPPLY %s %s: %d straps, %d to %d vias of its own net each" $inst_name $net_name \
            [llength $counts] [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
    }
}
foreach message [lrange $failures 0 19] { puts "FAIL assembly supply: $message" }
if {[llength $failures]} {
    puts "FAIL assembly supply: [llength $failures] faults in $::env(CHECK_DEF)"
    exit 1
}
puts "PASS assembly supply: [llength $instance_straps] [$below_layer getName] straps of $instance_count instances, each fed only from its own net by [llength $cuts] $strap_via arrays"
