# rxdsp_tile views for the top: abstract LEF and a timing model of one corner

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)

# The model is written from constraints without port drivers, whose delay would otherwise be
# counted into every arc.
set ::env(PORT_DRIVERS) 0
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl
estimate_parasitics -placement

set views $::env(VIEWS)
write_timing_model -library_name rxdsp_tile_$corner -cell_name rxdsp_tile $views/rxdsp_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/rxdsp_tile.lef
}
