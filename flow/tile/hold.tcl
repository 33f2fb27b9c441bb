# rxdsp_tile hold repair at FF and setup at SS, both corners loaded

set corners {SS FF}
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl

estimate_parasitics -placement
report_worst_slack -min -digits 1 > $::env(REPORTS)/hold_before.txt

# Hold repair
# The SRAM Liberty asks 50 ps of hold at every corner, so each SRAM input needs a delay cell at
# FF. The HB delay cells are freed for this step alone. The floorplan counted their area, and
# they go into the rows beside the SRAM pin edges.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement

# Setup again at SS
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement

report_worst_slack -max -digits 1 > $::env(REPORTS)/hold_timing.txt
report_tns -digits 1 >> $::env(REPORTS)/hold_timing.txt
report_worst_slack -min -digits 1 >> $::env(REPORTS)/hold_timing.txt
report_tns -min -digits 1 >> $::env(REPORTS)/hold_timing.txt

write_db $::env(OUT_DB)
