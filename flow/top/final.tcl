# rxdsp finish

source $::env(FLOW_SETTINGS)
source flow/top/corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
source flow/top/reports.tcl
source flow/top/clock.tcl
set platform $::env(PLATFORM_DIR)

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Views
# Written before extraction, which drops the router's patches.
set stem [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $stem.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $stem.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stem.spef
read_spef $stem.spef
report_stage $::env(REPORTS) final $corners
set tile_iterms {}
foreach name [concat {*}$tile_rows] {
    lappend tile_iterms [[[ord::get_db_block] findInst $name] findITerm $clock_port]
}
report_clock_balance $::env(REPORTS)/final_clock.txt $tile_iterms $corners
report_clock_latency > $::env(REPORTS)/final_latency.txt
report_clock_skew > $::env(REPORTS)/final_skew.txt
report_wire_length -summary > $::env(REPORTS)/final_wire.txt
