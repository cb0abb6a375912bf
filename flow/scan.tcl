# SWAP
# Each flop is replaced by the scan flop of the same size and outputs. The scan enable pin
# goes to the scan_en port now; the scan data pins are wired when the chains are stitched.
proc swap_scan_flops {block cell_map enable_port} {
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set from [[$inst getMaster] getName]
        if {![dict exists $cell_map $from]} continue
        set master [$db findMaster [dict get $cell_map $from]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        incr swapped
    }
    set left 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && [$master getName] ni [dict values $cell_map]
            && ![string match *gcp* [$master getName]]} { incr left }
    }
    if {$left} { error "$left flops have no scan equivalent" }
    puts "scan: $swapped flops swapped"
}

# STITCH
# Flops are split into equal chains by x, and each chain runs up the west half of its
# stripe and down the east half in bands, so that both ends lie near the south edge.
proc stitch_scan_chains {block cell_map chains sync_pattern} {
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [dict values $cell_map]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set band [expr {20 * $dbu}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lrange $flops $first $last]
        set split [lindex $stripe [expr {[llength $stripe] / 2}] 1]
        set order {}
        foreach half {west east} {
            set keyed {}
            foreach flop $stripe {
                lassign $flop inst x y
                if {($half eq "west") != ($x < $split)} continue
                set row [expr {$y / $band}]
                set along [expr {$row % 2 ? -$x : $x}]
                if {$half eq "east"} { set row [expr {-$row}] }
                lappend keyed [list $row $along $inst]
            }
            foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $item 2] }
        }

        # A chain must not end on a synchronizer's first stage.
        if {[string match $sync_pattern [[lindex $order end] getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        set source [scan_port_net $block "scan_in\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SCD] connect $source
            set source [[$inst findITerm Q] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm Q] connect $source
            }
        }
        drive_scan_out $block "scan_out\[$chain\]" $source
        puts "scan: chain $chain has [llength $order] flops"
    }
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# The RTL ties scan_out low; the tie cells and buffers that drove it are removed.
proc drive_scan_out {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old
    }
    $bterm connect $net
}

proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_drivers $input }
}
