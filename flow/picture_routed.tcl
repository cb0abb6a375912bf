# Pictures of the routed block, drawn by openroad from the final DEF: the layout with its
# upper metals and the routing congestion of a fresh global route.
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# LAYOUT
set options {}
foreach layer {Metal1 Metal2 Metal3 Via1 Via2 Via3 Via4 TopVia1 TopVia2 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)

# CONGESTION
# The same layer adjustments as the flow's global route.
source $::env(PICTURE_CONFIG)
foreach {layer adjustment} $route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set_routing_layers -signal $min_route_layer-$max_route_layer
global_route -allow_congestion
gui::set_heatmap Routing rebuild
set options [list -display_option {{Heat Maps/Routing Congestion} true}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_CONGESTION)
