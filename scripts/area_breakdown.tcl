foreach name {AREA_DB AREA_DUMP} {
    if {![info exists ::env($name)]} { puts "FAIL setup: $name is not set"; exit 1 }
}
if {![file exists $::env(AREA_DB)]} { puts "FAIL database: $::env(AREA_DB) is missing"; exit 1 }
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(AREA_DUMP).new w]
set core [$block getCoreArea]
puts $out [join [list C [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \t]

# MASTERS
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        puts $out [join [list M [$master getName] [format %.4f [expr {$width * $height}]] $width $height] \t]
    }
}

# INSTANCES
# Fill and decap are told apart here, as the outline check does.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind block
    } elseif {[$master isFiller] || [string match *fill* $name] || [string match *decap* $name]} {
        set kind fill
    } else {
        set kind cell
    }
    lassign [$inst getLocation] x y
    puts $out [join [list I [$inst getName] $name $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \t]
}

# NETS
# Drivers and loads as instance/pin, ports as the port name after a colon.
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { lappend drivers $pin } elseif {[$iterm isInputSignal]} { lappend loads $pin }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers :[$bterm getName] } else { lappend loads :[$bterm getName] }
    }
    puts $out [join [list N [$net getName] $type [join $drivers " "] [join $loads " "]] \t]
}

close $out
file rename -force $::env(AREA_DUMP).new $::env(AREA_DUMP)
puts "area dump: [llength [$block getInsts]] instances of $::env(AREA_DB) in $::env(AREA_DUMP)"
