# rxdsp_tile global route

set corners {SS FF}
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl

# Routes
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -congestion_report_file $::env(REPORTS)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $::env(REPORTS)/global_route_before.txt
report_worst_slack -min -digits 1 >> $::env(REPORTS)/global_route_before.txt

# Repair on the routes
global_route -start_incremental
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
# With Vt recovery, setup is repaired only where it misses, because the repair aims past 0 and
# turns thousands of cells SLVT again on routes that already meet.
if {![info exists vt_recovery_margin] || [worst_slack -max] < 0} {
    repair_timing -setup
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS)/congestion_after.rpt

# Vt recovery on the routes
if {[info exists vt_recovery_margin]} {
    source flow/common/vt_recovery.tcl
    estimate_parasitics -global_routing
    set boundary [boundary_cells]
    recover_vt SL L $vt_recovery_margin $boundary
    recover_vt L R $vt_recovery_margin $boundary
}
global_connect
check_placement

# Reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $::env(REPORTS)/global_route_timing.txt
report_tns -digits 1 >> $::env(REPORTS)/global_route_timing.txt
report_worst_slack -min -digits 1 >> $::env(REPORTS)/global_route_timing.txt
report_tns -min -digits 1 >> $::env(REPORTS)/global_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/global_route_electrical.txt
report_design_area > $::env(REPORTS)/global_route_area.txt

write_db $::env(OUT_DB)

# Slack gate for detailed routing
if {[worst_slack -max] < $route_least_slack} {
    error "setup misses by more than [expr {-$route_least_slack}] ps on the global routes"
}
