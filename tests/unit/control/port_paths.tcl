# Lists every input port of the top with a combinational path to an output port. Flops,
# latches, macros and clock gates end a path, and the make target fails on any name listed.
yosys read_liberty -lib $::env(PORT_PATHS_CELLS)
foreach ram $::env(PORT_PATHS_RAMS) {
    yosys read_liberty -lib $ram
}
yosys read_slang -D FUNCTIONAL -I rtl --top tcr {*}$::env(PORT_PATHS_RTL)
yosys hierarchy -top tcr
yosys proc
yosys flatten

set stops {$dff,$adff,$dffe,$adffe,$sdff,$sdffe,$aldff,$dlatch,$adlatch,sg13g2_slgcp_1}
foreach ram $::env(PORT_PATHS_MACROS) {
    append stops ",$ram"
}
yosys "select -set driving o:* %ci*:-$stops"
yosys "tee -o $::env(PORT_PATHS_OUT) select -list @driving i:* %i"
