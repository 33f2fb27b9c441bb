# Routing congestion of a placed level, as the global router's heat map (run in OpenROAD's GUI,
# offscreen). IN_DEF is the level's DEF, LEFS its LEF files, FLOW_SETTINGS its layout settings and
# OUT_CSV the map (one line a gcell, usage in percent).

source $::env(FLOW_SETTINGS)
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(IN_DEF)
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_routing_layers -signal $signal_layers
global_route -verbose

# The map is the one the GUI draws: usage over capacity on the most used layer of each gcell.
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(OUT_CSV)
if {![file exists $::env(OUT_CSV)]} { error "congestion map: no $::env(OUT_CSV) written" }
exit
