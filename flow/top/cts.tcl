# rxdsp clock trees

source $::env(FLOW_SETTINGS)
source flow/top/corners.tcl
read_db $::env(IN_DB)
read_sdc constraints/rxdsp.sdc
source flow/common/parasitics.tcl
source flow/top/clock.tcl
source $::env(TOP_OPTIONS)

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

# Tile clock pins
# The tile pins are taken off the port net, so the tree builder does not buffer or balance them.
set tile_pins {}
foreach row $tile_rows {
    set pins {}
    foreach name $row {
        set iterm [[$block findInst $name] findITerm $clock_port]
        $iterm disconnect
        lappend pins $iterm
    }
    lappend tile_pins $pins
}
lassign [pin_centre [lindex $tile_pins 0 0]] - south_y
lassign [pin_centre [lindex $tile_pins 1 0]] - north_y

# Register trees
clock_tree_synthesis -buf_list $tree_cells {*}[register_tree_options]
set_propagated_clock [all_clocks]

# Root
lassign [pin_centre [lindex [$clock_net getBTerms] 0]] root_x -
set root_net [trunk_buffer $trunk_root_cell clk_root $root_x $trunk_root_y $clock_net clk_root_net]
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] eq "clk_root"} continue
    $iterm disconnect
    $iterm connect $root_net
}

# Tile trunk
set trunk_nets [list clk_root_net]
set side 0
foreach pair $tile_pairs {
    lassign $pair left right
    lassign [pin_centre [lindex $tile_pins 0 $left]] left_x
    lassign [pin_centre [lindex $tile_pins 0 $right]] right_x
    set pair_x [expr {($left_x + $right_x) / 2.0}]
    set feed_y [expr {$trunk_root_y + $trunk_feed_rise}]
    set lead [trunk_buffer $trunk_cell clk_trunk_lead$side $pair_x $feed_y $root_net clk_trunk_lead${side}_net]
    set row_south_y [expr {$south_y - $trunk_leaf_drop}]
    set row_north_y [expr {$north_y - $trunk_leaf_drop}]
    set middle_y [expr {($row_south_y + $row_north_y) / 2.0}]
    set middle [trunk_buffer $trunk_cell clk_trunk_mid$side $pair_x $middle_y $lead clk_trunk_mid${side}_net]
    lappend trunk_nets clk_trunk_lead${side}_net clk_trunk_mid${side}_net
    foreach row {0 1} y [list $row_south_y $row_north_y] {
        set leaf [trunk_buffer $trunk_cell clk_trunk_row${side}_$row $pair_x $y $middle clk_trunk_row${side}_${row}_net]
        foreach column [list $left $right] {
            [lindex $tile_pins $row $column] connect $leaf
        }
        lappend trunk_nets clk_trunk_row${side}_${row}_net
    }
    incr side
}
detailed_placement
estimate_parasitics -placement

# Balance
# A tile view without a tree gives no insertion, so the trunk is then left as built.
set ::clock_tree_built 1
set tile_iterms [concat {*}$tile_pins]
set insertion {}
foreach corner $corners {
    dict set insertion $corner [block_insertion $::env(VIEWS)/rxdsp_tile_$corner.lib]
}
set register_head {}
set trunk_head {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clk_trunk_lead* [[$iterm getInst] getName]]} {
        lappend trunk_head [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
        lappend register_head [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
if {[dict get $insertion SS] <= 0.0} {
    puts "balance: the tile views carry no clock tree, so the trunk is not balanced"
} elseif {[info exists clock_aim_table]} {
    # Aimed arrivals
    source flow/top/aim.tcl
} else {
    set location [list $root_x [expr {$trunk_root_y + 2 * $trunk_leaf_drop}]]
    set balance_buffers {}
    for {set step 0} {$step < $balance_steps} {incr step} {
        set gap [tile_register_gap $tile_iterms [dict get $insertion SS] SS]
        puts [format "balance: gap %.1f ps at SS" $gap]
        if {abs($gap) <= $balance_tolerance} break
        set early [expr {$gap > 0 ? "register_head" : "trunk_head"}]
        set best ""
        set best_gap $gap
        foreach cell $balance_cells {
            try_change
            insert_buffer -buffer_cell $cell -load_pins [get_pins [set $early]] -location $location \
                -buffer_name clk_balance -net_name clk_balance_net
            estimate_parasitics -placement
            set after [tile_register_gap $tile_iterms [dict get $insertion SS] SS]
            undo_change
            if {abs($after) < abs($best_gap)} {
                set best $cell
                set best_gap $after
            }
        }
        if {$best eq ""} break
        set buffer [insert_buffer -buffer_cell $best -load_pins [get_pins [set $early]] -location $location \
            -buffer_name clk_balance -net_name clk_balance_net]
        estimate_parasitics -placement
        lappend balance_buffers $buffer
        set $early [list [get_full_name $buffer]/A]
    }
    foreach buffer $balance_buffers {
        set_dont_touch $buffer
    }
    detailed_placement
}
foreach name $trunk_nets {
    set_dont_touch [get_nets $name]
}
estimate_parasitics -placement

# Reports
report_clock_balance $::env(REPORTS)/cts_clock.txt $tile_iterms $corners
report_clock_latency > $::env(REPORTS)/cts_latency.txt
report_clock_skew > $::env(REPORTS)/cts_skew.txt

write_db $::env(OUT_DB)
