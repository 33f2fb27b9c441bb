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
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

set views $::env(VIEWS)
write_timing_model -library_name rxdsp_tile_$corner -cell_name rxdsp_tile $views/rxdsp_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/rxdsp_tile.lef
}
