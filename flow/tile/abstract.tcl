# rxdsp_tile views for the top: abstract LEF and a timing model of one corner

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)

# A routed tile is timed on its extracted wires and its clock tree, a placed one on estimates
# with ideal clocks.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed

# The model is written from constraints without port drivers, whose delay would otherwise be
# counted into every arc.
set ::env(PORT_DRIVERS) 0
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl
if {$routed} {
    # Wires as sign-off extracts them (OpenROAD's extraction of the final DEF). The flow's own
    # extraction read long clock wires up to a third faster, which shortened the insertion delay
    # inside every arc.
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# The model as written leaves the derates aside; make views-tile measures each port's arcs
# against the tile's own timing and corrects the model (scripts/view_arcs.tcl, view_margin.py).
write_timing_model -library_name rxdsp_tile_$corner -cell_name rxdsp_tile $::env(MODEL)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/rxdsp_tile.lef
}
