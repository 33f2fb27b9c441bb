# rxdsp views for chip integration: abstract LEF and a timing model of one corner

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_liberty $::env(VIEWS)/rxdsp_tile_$corner.lib
read_db $::env(IN_DB)
set ::clock_tree_built 1

# The model is written from constraints without port drivers, whose delay would otherwise be
# counted into every arc.
set ::env(PORT_DRIVERS) 0
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
# Wires as sign-off extracts them, the same that chip integration receives
read_spef $::env(SPEF)

# The model as written leaves the derates aside; make views-top measures each port's arcs against
# the top's own timing and corrects the model (scripts/view_arcs.tcl, view_margin.py).
set views $::env(TOP_VIEWS)
write_timing_model -library_name rxdsp_$corner -cell_name rxdsp $::env(MODEL)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/rxdsp.lef
}
