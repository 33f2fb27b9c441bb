# The top with its eight tiles as netlists, their wires and the constraints of one mode
# (SIGNOFF_MODE) at SS and FF: sourced by flat_timing.tcl and tile_input_budget.tcl

set mode $::env(SIGNOFF_MODE)
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
    if {![file isfile $::env($name)]} { error "flat: $::env($name) is missing" }
}

# Views
# The tiles come in as netlists, so neither their abstract nor their timing model is read.
set platform $::env(PLATFORM_DIR)
source flow/common/lef.tcl
set corners {SS FF}
source flow/common/kit.tcl
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rxdsp

source flow/top/settings.tcl
set tiles [concat {*}$tile_rows]
foreach tile $tiles {
    if {![get_property [get_cells $tile] is_hierarchical]} { error "flat: $tile is not read as a netlist" }
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]

