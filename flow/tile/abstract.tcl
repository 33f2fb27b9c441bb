# rxdsp_tile views

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)

# Routed or placed
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed

# No port drivers, so their delay stays out of every arc.
set ::env(PORT_DRIVERS) 0
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl
if {$routed} {
    # Sign-off's extracted wires, because the flow's own extraction reads long clock wires
    # up to a third faster.
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# The model leaves derates out, and make views-tile corrects it afterwards.
write_timing_model -library_name rxdsp_tile_$corner -cell_name rxdsp_tile $::env(MODEL)
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/rxdsp_tile.lef
}
