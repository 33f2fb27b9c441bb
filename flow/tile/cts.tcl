# rxdsp_tile clock tree and setup repair behind it

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl
source flow/common/clock.tcl
source $::env(LAYOUT_OPTIONS)

# Clock tree
# The SRAMs come off the clock for the build. Left on, they would get a tree of their own, far
# earlier than the registers, and every SRAM input would need more hold cells.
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
# The chains were cut by location at global placement; neighbours on other leaves needed hold
# buffers on their shift paths (451 of them in release 1.1).
source flow/common/scan_leaves.tcl
foreach line [restitch_by_leaf 0 $scan_chains] { puts $line }
puts "idle buffers removed: [remove_idle_buffers]"

# Constraints again with the tree
# Port delays count from the registers' mean clock arrival, which the constraints find only
# once the tree is built.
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
