# Sourced by the routing and timing repair stages once the clock layers are set. The global
# setting reaches only the global router's guides, and detailed routing still put clock nets
# above the leaves on Metal2, so the router's own per-net layers hold each of them to the clock
# layers and the root net to the trunk's layer.
set upper {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] || [$net getName] eq "clk_root_net"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && [$master getName] ne $clock_gate_cell)} { set leaf 1; break }
    }
    if {!$leaf} { lappend upper [$net getName] }
}
set_net_routing -layers $clock_route_layers $upper
set_net_routing -layers $clock_root_layer clk_root_net
puts "clock layers: [llength $upper] nets above the leaves on $clock_route_layers, clk_root_net on $clock_root_layer"
