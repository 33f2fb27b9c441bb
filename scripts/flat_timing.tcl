# Flat timing of rxdsp with its eight tiles, from the final netlists and extracted wires of both
# levels, in one mode (SIGNOFF_MODE) at SS and FF

set mode $::env(SIGNOFF_MODE)
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
    if {![file isfile $::env($name)]} { error "flat timing: $::env($name) is missing" }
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
    if {![get_property [get_cells $tile] is_hierarchical]} { error "flat timing: $tile is not read as a netlist" }
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]

proc worst {paths} {
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

set out [open $::env(OUT) w]
puts $out "mode $mode"

# Whole design
foreach corner $corners {
    foreach side {max min} {
        set slack [worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]]
        if {$slack eq ""} { error "flat timing: no $side path at $corner" }
        puts $out [format "%-5s %-3s %s worst slack %8.1f ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold "}] $slack]
    }
}

# DFE loop in each tile
foreach corner $corners {
    foreach tile $tiles {
        set pins [get_pins -quiet $tile/u_dfe_loop.last_level*/D]
        if {![llength $pins]} { error "flat timing: no loop registers in $tile" }
        set slack [worst [find_timing_paths -to $pins -path_delay max -scenes $corner -group_path_count 1 -sort_by_slack]]
        if {$slack eq ""} { error "flat timing: no setup path to the loop registers of $tile at $corner" }
        puts $out [format "%-5s %-3s %-8s DFE loop setup slack %8.1f ps" $mode $corner $tile $slack]
    }
}

# Paths across the tile boundary
set boundary_paths 5
set boundary [get_pins [lmap tile $tiles {string cat $tile /*}]]
foreach corner $corners {
    foreach side {max min} {
        set paths [find_timing_paths -through $boundary -path_delay $side -scenes $corner \
            -group_path_count $boundary_paths -sort_by_slack]
        if {![llength $paths]} { error "flat timing: no $side path across a tile boundary at $corner" }
        foreach path $paths {
            puts $out [format "%-5s %-3s %s %8.1f ps  %s -> %s" $mode $corner [expr {$side eq "max" ? "setup" : "hold "}] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $out
