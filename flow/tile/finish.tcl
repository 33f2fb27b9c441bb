# rxdsp_tile finish

set corners {SS FF}
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl

# Fill
# Every row is filled, because the well check wants each n-well to reach a tap.
filler_placement $fill_cells
global_connect
check_placement

# Final database and netlist
# Written before extraction, which would drop the router's patches.
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog -remove_cells $fill_cells [file rootname $::env(OUT_DB)].v

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set reports $::env(REPORTS)
report_worst_slack -max -digits 1 > $reports/final_timing.txt
report_tns -digits 1 >> $reports/final_timing.txt
report_worst_slack -min -digits 1 >> $reports/final_timing.txt
report_tns -min -digits 1 >> $reports/final_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_hold.txt
report_clock_skew -digits 1 > $reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt
