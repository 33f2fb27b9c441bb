# rxdsp views

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_liberty $::env(VIEWS)/rxdsp_tile_$corner.lib
read_db $::env(IN_DB)
set ::clock_tree_built 1

# No port drivers, so their delay stays out of every arc.
set ::env(PORT_DRIVERS) 0
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
# Sign-off's extracted wires
read_spef $::env(SPEF)

# The model leaves derates out, and make views-top corrects it afterwards.
set views $::env(TOP_VIEWS)
write_timing_model -library_name rxdsp_$corner -cell_name rxdsp $::env(MODEL)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/rxdsp.lef
}
