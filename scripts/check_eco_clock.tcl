foreach name {CHECK_DEF CHECK_LEFS CHECK_CONFIG CHECK_PATCH} {
    if {![info exists ::env($name)]} { puts "FAIL setup: $name is not set"; exit 1 }
}
source $::env(CHECK_CONFIG)
source $::env(CHECK_PATCH)
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set failures 0

proc verdict {ok item detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr ::failures }
}
proc plain {name} { string map {\\ {}} $name }
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc input_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
    return NULL
}
proc on_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    return 0
}

# NEW FLOPS
# Each register of the patch must sit on a pool flop: the driver of its output net.
set instances [dict create]
foreach inst [$block getInsts] { dict set instances [plain [$inst getName]] $inst }
verdict [expr {[llength $eco_registers] > 0}] new_flops "[llength $eco_registers] registers added by the revision"
set flops [dict create]
foreach item $eco_pins {
    lassign $item name pin net_name
    if {$name ni $eco_registers || $pin ne "Q"} continue
    set net [$block findNet $net_name]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL"} { verdict 0 $name "output net $net_name is not in the layout or has no driver"; continue }
    set flop [plain [[$driver getInst] getName]]
    set on_pool [string match $spare_pool_flop_pattern $flop]
    verdict $on_pool $name "output $net_name driven by $flop[expr {$on_pool ? ", a pool flop" : ", not a pool flop"}]"
    dict set flops $name $flop
}

# CLOCK TRACE
# From each new flop's clock pin back to the port: buffers and inverters are passed, and a clock
# gate or any other cell on the way fails the flop.
foreach name $eco_registers {
    if {![dict exists $flops $name]} continue
    set flop [dict get $instances [dict get $flops $name]]
    set pin [$flop findITerm CLK]
    set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    if {$net eq "NULL"} { verdict 0 $name "clock pin unconnected"; continue }
    set leaf $net
    set repeaters {}
    set result ""
    while {$result eq ""} {
        if {[on_port $net $clock_port]} {
            set result [list 1 "reaches $clock_port through [llength $repeaters] buffers and inverters, no clock gate;\
                leaf [plain [$leaf getName]] has [llength [lmap iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] sinks"]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { set result [list 0 "net [plain [$net getName]] has no driver and is not $clock_port"]; break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $clock_gate_cell} {
            set result [list 0 "passes clock gate [plain [$inst getName]] after [llength $repeaters] buffers and inverters"]
        } elseif {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set result [list 0 "meets [plain [$inst getName]] ($master) before $clock_port"]
        } elseif {[llength $repeaters] > 64} {
            set result [list 0 "no port after 64 buffers and inverters"]
        } else {
            lappend repeaters $inst
            set input [input_of $inst]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            if {$net eq "NULL"} { set result [list 0 "[plain [$inst getName]] has no input net"] }
        }
    }
    verdict [lindex $result 0] $name [lindex $result 1]
}

puts [expr {$failures ? "ECO CLOCK CHECK FAILED: $failures items" : "ECO CLOCK CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
