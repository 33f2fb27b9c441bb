# rxdsp detailed route

source $::env(FLOW_SETTINGS)
source flow/top/corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
source flow/top/reports.tcl
set platform $::env(PLATFORM_DIR)

source $::env(TOP_OPTIONS)
set report $::env(REPORTS)/route_drc.rpt
detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 1

# Repair except tile paths
# Tile-to-top paths are left to the ECO, because this repair pads them where sign-off's
# extraction needs nothing.
source flow/top/tile_paths.tcl
set kept_nets [tile_to_top_nets $tile_rows]
set_dont_touch $kept_nets
puts "routed repair leaves [llength $kept_nets] nets from the tiles to the top's registers to the ECO"
set violations [repair_on_extracted_wires $platform/rcx_patterns.rules $report]
unset_dont_touch $kept_nets
if {$violations} {
    write_db $::env(OUT_DB)
    error "the router left $violations violations, listed in $report"
}

# Written before extraction, which drops the router's patches.
write_db $::env(OUT_DB)
set spef [file rootname $::env(OUT_DB)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_stage $::env(REPORTS) route $corners
