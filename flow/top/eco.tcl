# rxdsp ECO edits

# Hold floor
# Flat timing reads the tile read-back paths about 1 ps worse at FF than the views do, so hold
# is repaired up to 5 ps.
set eco_hold_floor 5
# Hold fixes near setup limit
if {[info exists hold_setup_room]} {
    set eco_hold_setup_room $hold_setup_room
    set eco_hold_keep $hold_keep
}

# Trunk balance
# The routed trunk is faster than its estimate, so the balance buffers are sized again on the
# routed database for the least gap over both corners.
source flow/top/clock.tcl

set block [ord::get_db_block]
set tile_iterms {}
foreach name [concat {*}$tile_rows] {
    lappend tile_iterms [[$block findInst $name] findITerm $clock_port]
}
set insertion {}
foreach corner $corners {
    dict set insertion $corner [block_insertion $::env(VIEWS)/rxdsp_tile_$corner.lib]
}

proc balance_gaps {} {
    global tile_iterms insertion corners
    set gaps {}
    foreach corner $corners {
        dict set gaps $corner [tile_register_gap $tile_iterms [dict get $insertion $corner] $corner]
    }
    return $gaps
}
proc balance_cost {gaps} {
    tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }]
}

set balance_out [open $::env(REPORTS)/[expr {[info exists ::env(ECO_CHECK)] ? "eco_check" : "eco"}]_balance.txt w]
set gaps [balance_gaps]
puts $balance_out "before: [dict map {corner gap} $gaps { format %.1f $gap }]"
foreach inst [$block getInsts] {
    if {![string match clk_balance* [$inst getName]]} continue
    set original [$inst getMaster]
    set best $original
    set best_cost [balance_cost $gaps]
    $inst setDoNotTouch 0
    foreach cell $balance_cells {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq $original} continue
        $inst swapMaster $master
        set cost [balance_cost [balance_gaps]]
        if {$cost < $best_cost - 0.5} {
            set best $master
            set best_cost $cost
        }
    }
    $inst swapMaster $best
    $inst setDoNotTouch 1
    set gaps [balance_gaps]
    puts $balance_out [format "%s: %s -> %s, largest gap %.1f ps" [$inst getName] [$original getName] \
        [$best getName] $best_cost]
}
puts $balance_out "after: [dict map {corner gap} $gaps { format %.1f $gap }]"
close $balance_out


# Input padding short of setup
# Hold padding on such inputs is swapped to SLVT, whose delay falls about three times as much at
# SS as at FF, while hold keeps the floor.
proc slvt_master {master} {
    set name [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL}]
    if {$name eq [$master getName]} { return "" }
    set found [[ord::get_db] findMaster $name]
    expr {$found eq "NULL" ? "" : $found}
}
proc endpoint_slack {pin side} {
    get_property [lindex [find_timing_paths -to $pin -path_delay $side] 0] slack
}
if {[info exists port_setup_room]} {
    set swapped 0
    set port_paths [find_timing_paths -from [all_inputs] -path_delay max -slack_max $port_setup_room \
        -group_path_count 100000 -endpoint_path_count 1]
    foreach path $port_paths {
        set endpoint [get_property $path endpoint]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst ne "NULL" && [regexp {^(eco_)?hold} [$inst getName]]} { lappend cells $inst }
        }
        foreach inst $cells {
            if {[endpoint_slack $endpoint max] >= $port_setup_room} break
            set master [$inst getMaster]
            set faster [slvt_master $master]
            if {$faster eq ""} continue
            $inst swapMaster $faster
            if {[endpoint_slack $endpoint min] < $eco_hold_floor} {
                $inst swapMaster $master
                break
            }
            incr swapped
        }
    }
    puts "eco: $swapped delay cells on [llength $port_paths] input paths swapped to SLVT"
}

# Vt recovery on extracted wires
# Recovery is repeated here because global routes read setup up to 100 ps worse than the
# extracted wires and kept many SLVT cells back.
if {[info exists eco_vt_recovery_margin]} {
    source flow/common/vt_recovery.tcl
    set boundary [boundary_cells]
    recover_vt SL L $eco_vt_recovery_margin $boundary
    recover_vt L R $eco_vt_recovery_margin $boundary
}
