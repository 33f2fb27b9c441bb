# rxdsp_tile clock tree

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl
source flow/common/clock.tcl
source $::env(LAYOUT_OPTIONS)

# Clock tree
# The SRAMs are taken off the clock for the build, because their own tree would arrive far early
# and cost hold cells at every SRAM input.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set detached [detach_macro_clocks $srams clk]
estimate_parasitics -placement
set sink_options {}
if {[info exists clock_sink_buffer]} {
    set sink_options [list -sink_clustering_buffer $clock_sink_buffer]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
    {*}$sink_options {*}[clock_tree_options]
attach_macro_clocks $detached clk $clock_macro_buffer $clock_macro_levels
detailed_placement

# Scan chains by clock leaf
source flow/common/scan_leaves.tcl
foreach line [restitch_by_leaf 0 $scan_chains] { puts $line }
puts "idle buffers removed: [remove_idle_buffers]"

# Constraints again with the tree
# Port delays count from the mean register arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/rxdsp_tile.sdc
set_propagated_clock [all_clocks]

# Setup repair
estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
repair_timing -setup
detailed_placement
global_connect
check_placement

report_cts -out_file $::env(REPORTS)/cts.txt
report_clock_skew -digits 1 > $::env(REPORTS)/cts_skew.txt
report_worst_slack -max -digits 1 > $::env(REPORTS)/cts_timing.txt
report_tns -digits 1 >> $::env(REPORTS)/cts_timing.txt
report_worst_slack -min -digits 1 >> $::env(REPORTS)/cts_timing.txt

write_db $::env(OUT_DB)
