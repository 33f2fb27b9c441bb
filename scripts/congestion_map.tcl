# Routing congestion map of a placed level

source $::env(FLOW_SETTINGS)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(IN_DEF)
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_routing_layers -signal $signal_layers
global_route -verbose

# Heat map as drawn in the GUI
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(OUT_CSV)
if {![file exists $::env(OUT_CSV)]} { error "congestion map: no $::env(OUT_CSV) written" }
exit
