# Flat top with tile netlists, one mode at SS and FF

set mode $::env(SIGNOFF_MODE)
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
    if {![file isfile $::env($name)]} { error "flat: $::env($name) is missing" }
}

# Views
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

# Port references
# The tiles' registers would move the mean arrival, so the nearest top register is named instead.
proc top_reference {clock} {
    set corners [lmap scene [sta::scenes] { $scene name }]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match u_tile* [get_full_name $pin]]} continue
        set cell [$pin instance]
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "flat: no rising arrival of $clock at [get_full_name $pin] at $corner"
            }
            dict set arrivals $pin $corner [expr {($early + $late) / 2.0}]
        }
    }
    if {![dict size $arrivals]} { error "flat: no register of the top's own on $clock" }
    foreach corner $corners {
        set sum 0.0
        dict for {pin times} $arrivals { set sum [expr {$sum + [dict get $times $corner]}] }
        dict set means $corner [expr {$sum / [dict size $arrivals]}]
    }
    set best ""
    dict for {pin times} $arrivals {
        set off [tcl::mathfunc::max {*}[lmap corner $corners { expr {abs([dict get $times $corner] - [dict get $means $corner])} }]]
        if {$best eq "" || $off < $best_off} { set best $pin; set best_off $off }
    }
    puts [format "flat: %s ports count from %s, %.1f ps from the top's mean at worst" $clock [get_full_name $best] $best_off]
    return $best
}
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_propagated_clock [all_clocks]
foreach clock {clk hclk} {
    set ::port_reference($clock) [top_reference $clock]
}

set ::clock_tree_built 1
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]

