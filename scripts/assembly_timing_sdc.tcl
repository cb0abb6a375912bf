lassign $argv arrangement block_sdc chip_sdc clock_driver_sdc
source $arrangement
set prefixes [lmap instance $instances { set ${instance}_prefix }]

proc fail {message} {
    puts "FAIL assembly-timing sdc: $message"
    exit 1
}

# A command of the block's file for each instance, its ports renamed to the chip's.
proc each_instance {command} {
    set lines {}
    foreach prefix $::prefixes {
        lappend lines [regsub -all {\[get_ports \{([^\}]+)\}\]} $command \
            "\[get_ports \{[string map {\\ \\\\ & \\&} $prefix]\\1\}\]"]
    }
    return $lines
}

# BLOCK CONSTRAINTS
# The file is the timer's own write_sdc, one command a line with continuations.
set in [open $block_sdc]
set text [string map [list "\\\n" " "] [read $in]]
close $in

if {![regexp -line {^create_clock .*\[get_ports \{(\S+)\}\]$} $text -> block_clock_port]} { fail "no clock port in $block_sdc" }

set out {}
lappend out "current_design $top_module" ""
set clock_drivers {}
set counts {}
foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set command [lindex [regexp -inline {^\S+} $line] 0]
    dict incr counts $command
    switch -- $command {
        current_design {
            if {[lindex $line 1] ne $block_cell} { fail "the constraints are for [lindex $line 1], not $block_cell" }
        }
        create_clock {
            if {![regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $line -> name period port]} {
                fail "unparsed clock: $line"
            }
            if {$name ne $chip_clock} { fail "the block's clock is $name, the chip's $chip_clock" }
            lappend out "create_clock -name $name -period $period \[get_ports \{$chip_clock_ports\}\]"
        }
        set_clock_uncertainty - set_propagated_clock - set_timing_derate - set_max_transition - set_max_fanout {
            lappend out $line
        }
        set_input_delay - set_output_delay {
            # The budgets count from the chip clock at its ports, since the register that the
            # block's file names is inside the block and a timing view has none.
            if {![regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line]} { fail "no reference register: $line" }
            lappend out {*}[each_instance $line]
        }
        set_driving_cell {
            # The drivers are named without their library, so that each corner's session takes
            # its own. The clock ports' driver goes to a file of its own, since the views are
            # written for an ideal edge there and the chip is timed both ways.
            if {![regsub { -library \S+} $line {} line]} { fail "no library on the driver: $line" }
            if {[regexp {\[get_ports \{(\S+)\}\]$} $line -> port] && $port eq $block_clock_port} {
                lappend clock_drivers {*}[each_instance $line]
                continue
            }
            lappend out {*}[each_instance $line]
        }
        set_load - set_case_analysis - set_max_delay - set_false_path {
            if {![regexp {\[get_ports } $line]} { fail "not a port constraint: $line" }
            lappend out {*}[each_instance $line]
        }
        set_max_capacitance {
            # Limits on the SRAM outputs inside the block belong to the block's own sign-off.
            if {![regexp {\[get_pins } $line]} { fail "not a pin limit: $line" }
        }
        default {
            fail "no rule for: $line"
        }
    }
}
foreach command {create_clock set_input_delay set_output_delay set_load set_driving_cell} {
    if {![dict exists $counts $command]} { fail "$block_sdc holds no $command" }
}
if {[llength $clock_drivers] != [llength $instances]} { fail "$block_sdc gives its clock port $block_clock_port no driver" }

set file [open $chip_sdc w]
puts $file [join $out \n]
close $file
set file [open $clock_driver_sdc w]
puts $file [join [concat [list "current_design $top_module"] $clock_drivers] \n]
close $file
puts "$chip_sdc: [llength $out] lines for [llength $instances] instances from $block_sdc"
puts "$clock_driver_sdc: the driver of [join $chip_clock_ports { and }]"
