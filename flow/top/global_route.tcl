# rxdsp global route and repair on the routed estimates

source $::env(FLOW_SETTINGS)
source flow/top/corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
source flow/top/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(REPORTS)/global_route_congestion.rpt -verbose

# Repair
# Electrical repair stays at placement, with a wide slew margin for the routes to come. On
# global routes it buffered some 10,000 nets that run over the tiles. Hold stays with the
# placement estimates and the extracted wires too: global routes put the register tree's
# leaves some 60 ps late at FF, against both, and hold repair here padded about 800 paths
# from the tiles with 4,000 buffers that the extracted wires do not need.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS)/global_route_congestion_final.rpt
check_placement
estimate_parasitics -global_routing

report_stage $::env(REPORTS) global_route $corners
write_db $::env(OUT_DB)
