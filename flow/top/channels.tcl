# Channels between the tiles

# Closed channel boxes (dbu)
proc closed_channels {} {
    upvar #0 tile_rows tile_rows tile_pairs tile_pairs trunk_leaf_drop drop trunk_window window
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set south_row [lsort -integer -index 0 [lmap name [lindex $tile_rows 0] {
        set box [[$block findInst $name] getBBox]
        list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
    }]]
    set north_box [[$block findInst [lindex $tile_rows 1 0]] getBBox]
    set bottom [lindex $south_row 0 2]
    set top [$north_box yMax]
    set middle [expr {($bottom + [$north_box yMin]) / 2 - round($drop * $dbu)}]
    set low [expr {$middle - round($window * $dbu / 2)}]
    set high [expr {$middle + round($window * $dbu / 2)}]

    set edges [list [$core xMin]]
    foreach tile $south_row {
        lappend edges {*}[lrange $tile 0 1]
    }
    lappend edges [$core xMax]
    set boxes {}
    set channel 0
    foreach {left right} $edges {
        set trunk 0
        foreach pair $tile_pairs {
            if {$channel == [lindex $pair 1]} { set trunk 1 }
        }
        if {$trunk} {
            lappend boxes [list $left $bottom $right $low] [list $left $high $right $top]
        } else {
            lappend boxes [list $left $bottom $right $top]
        }
        incr channel
    }
    return $boxes
}
