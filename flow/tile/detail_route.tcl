# rxdsp_tile detailed route

set corners {SS FF}
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl

set report $::env(REPORTS)/route_drc.rpt
detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1
write_db $::env(OUT_DB)

# Fail on any violation left
if {[file size $report] > 0} {
    error "the router left violations, listed in $report"
}
