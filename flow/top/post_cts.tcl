# rxdsp repair after the clock tree

source $::env(FLOW_SETTINGS)
source flow/top/corners.tcl
read_db $::env(IN_DB)

# Wires are estimated before the constraints, as sign-off reads its wires first.
set ::clock_tree_built 1
source flow/common/parasitics.tcl
estimate_parasitics -placement
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
source flow/top/reports.tcl

# Extra repair options
set repair_design_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
    set repair_design_options $::env(REPAIR_DESIGN_OPTIONS)
}

estimate_parasitics -placement

# Electrical repair
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_options
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $setup_margin

# Hold repair except tile paths
source flow/top/tile_paths.tcl
set kept_nets [tile_to_top_nets $tile_rows]
set_dont_touch $kept_nets
puts "hold repair leaves [llength $kept_nets] nets from the tiles to the top's registers to the ECO"
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $kept_nets
detailed_placement

# Vt recovery
# Port paths keep their cells, because the adc_data inputs need both their setup and hold padding.
if {[info exists vt_recovery_margin]} {
    source flow/common/vt_recovery.tcl
    set boundary [boundary_cells]
    puts "Vt recovery leaves [dict size $boundary] cells on paths through the top's ports"
    recover_vt SL L $vt_recovery_margin $boundary
    recover_vt L R $vt_recovery_margin $boundary
    recover_register_size $vt_recovery_margin $boundary $hold_margin
    detailed_placement
}
global_connect
check_placement
estimate_parasitics -placement

report_stage $::env(REPORTS) post_cts $corners
write_db $::env(OUT_DB)

# Preroute check netlist
if {[info exists preroute_check]} {
    set stem [file rootname $::env(OUT_DB)]
    write_verilog -remove_cells [list $tap_cell] $stem.v
    estimate_parasitics -placement -spef_file ${stem}_est.spef
}
