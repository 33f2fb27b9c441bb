# Clock tree aim at the published arrival table

source flow/top/aim_table.tcl

# Same function, other size and Vt
proc aim_master {size vt} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
    expr {$master eq "NULL" ? "" : $master}
}

# Keep the cheapest master
proc aim_pick {inst masters cost_command} {
    set best [$inst getMaster]
    set best_cost [{*}$cost_command]
    foreach master $masters {
        if {$master eq [$inst getMaster]} continue
        set original [$inst getMaster]
        $inst swapMaster $master
        estimate_parasitics -placement
        set cost [{*}$cost_command]
        if {$cost < $best_cost - 0.05} {
            set best $master
            set best_cost $cost
        } else {
            $inst swapMaster $original
        }
    }
    if {[$inst getMaster] ne $best} { $inst swapMaster $best }
    estimate_parasitics -placement
    return $best_cost
}

set aim_targets [arrival_table $clock_aim_table]
set aim_out [open $::env(REPORTS)/cts_aim.txt w]
puts $aim_out "tree aim at the table $clock_aim_table (ps, mean arrival at the top's own registers, estimated wires)"
set aim_masters {}
foreach size $aim_sizes {
    foreach vt $aim_vts {
        set master [aim_master $size $vt]
        if {$master ne ""} { lappend aim_masters $master }
    }
}

# clk
set clk_before [aim_means clk]
set gap_before [lmap corner {SS FF} { tile_register_gap $tile_iterms [dict get $insertion $corner] $corner }]
puts $aim_out "clk before: [aim_text clk $clk_before]; tiles' registers less the top's: [format {SS %.1f, FF %.1f} {*}$gap_before]"

# Root split
# The trunk and the register tree get their own root buffers, so the long net to the trunk
# is kept off the registers' path.
set split_location [list $root_x [expr {$trunk_root_y + 2 * $trunk_leaf_drop}]]
set first [lindex $aim_masters 0]
set trunk_buffer [insert_buffer -buffer_cell [$first getName] -load_pins [get_pins $trunk_head] \
    -location $split_location -buffer_name clk_aim_trunk -net_name clk_aim_trunk_net]
set register_buffer [insert_buffer -buffer_cell [$first getName] -load_pins [get_pins $register_head] \
    -location $split_location -buffer_name clk_aim_register -net_name clk_aim_register_net]
set block [ord::get_db_block]
set trunk_inst [$block findInst [get_full_name $trunk_buffer]]
set register_inst [$block findInst [get_full_name $register_buffer]]
estimate_parasitics -placement

# The trunk head must hold the tiles' registers at their gap to the top's registers
# (gap_before), because the tile budgets were checked against that gap.
proc aim_gap_cost {} {
    global tile_iterms insertion gap_before
    tcl::mathfunc::max {*}[lmap corner {SS FF} before $gap_before {
        expr {abs([tile_register_gap $tile_iterms [dict get $insertion $corner] $corner] - $before)}
    }]
}

# The later trim changes Vt only, which moves FF by a fixed ratio of SS. It can cut an error
# to |e_FF - ratio * e_SS| / (1 + ratio) at best, so the residual objective aims at that part.
proc measure_ratio {inst clock} {
    set original [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$original getName] -> stem vt]} { error "aim: no Vt in [$original getName]" }
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "R"}]]
    set before [aim_means $clock]
    $inst swapMaster $twin
    estimate_parasitics -placement
    set after [aim_means $clock]
    $inst swapMaster $original
    estimate_parasitics -placement
    set ss [expr {[dict get $after SS] - [dict get $before SS]}]
    set ff [expr {[dict get $after FF] - [dict get $before FF]}]
    if {abs($ss) < 0.5} { error "aim: a Vt swap of [$inst getName] moved $clock by [format %.2f $ss] ps at SS" }
    expr {$ff / $ss}
}
proc aim_cost {clock ratio} {
    global aim_objective aim_error_weight aim_targets
    set means [aim_means $clock]
    set error [aim_error $clock $means]
    if {$aim_objective ne "residual"} { return $error }
    set ss [expr {[dict get $means SS] - [dict get $aim_targets $clock SS]}]
    set ff [expr {[dict get $means FF] - [dict get $aim_targets $clock FF]}]
    expr {abs($ff - $ratio * $ss) / (1.0 + $ratio) + $aim_error_weight * $error}
}
set clk_ratio [measure_ratio $register_inst clk]
puts $aim_out [format "clk: a Vt swap at the register head moves FF by %.3f of SS (objective %s)" $clk_ratio $aim_objective]
proc aim_clk_cost {} {
    aim_cost clk $::clk_ratio
}
# Register tree first cell
set register_first {}
if {$aim_objective eq "residual"} {
    foreach iterm [[[$register_inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend register_first [$iterm getInst]
        }
    }
}
# Root chain search
set root_chain {}
for {set round 0} {$round < 3} {incr round} {
    aim_pick $register_inst $aim_masters aim_clk_cost
    foreach inst $register_first {
        aim_pick $inst $aim_masters aim_clk_cost
    }
    aim_pick $trunk_inst $aim_masters aim_gap_cost
    foreach inst $root_chain {
        aim_pick $inst $aim_masters aim_clk_cost
    }
    set error [aim_clk_cost]
    puts $aim_out [format "clk round %d: register head %s {%s}, trunk head %s, root chain {%s}: %s" $round \
        [[$register_inst getMaster] getName] [join [lmap inst $register_first { [$inst getMaster] getName }] " "] \
        [[$trunk_inst getMaster] getName] \
        [join [lmap inst $root_chain { [$inst getMaster] getName }] " "] [aim_text clk [aim_means clk]]]
    if {$error <= $aim_tolerance || [llength $root_chain] >= $aim_root_cells} break
    # Try one more root buffer
    set pins {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    try_change
    set buffer [insert_buffer -buffer_cell [$first getName] -load_pins [get_pins $pins] -location $split_location \
        -buffer_name clk_aim_root -net_name clk_aim_root_net]
    estimate_parasitics -placement
    set inst [$block findInst [get_full_name $buffer]]
    aim_pick $inst $aim_masters aim_clk_cost
    if {[aim_clk_cost] < $error - 0.5} {
        keep_change
        lappend root_chain $inst
    } else {
        undo_change
        estimate_parasitics -placement
        break
    }
}
foreach inst [concat [list $trunk_inst $register_inst] $root_chain] {
    $inst setDoNotTouch 1
}
set clk_after [aim_means clk]
set gap_after [lmap corner {SS FF} { tile_register_gap $tile_iterms [dict get $insertion $corner] $corner }]
puts $aim_out "clk after: [aim_text clk $clk_after]; tiles' registers less the top's: [format {SS %.1f, FF %.1f} {*}$gap_after]"

# hclk
set hclk_head [lindex [hclk_head_cells 1] 0]
set hclk_ratio [measure_ratio $hclk_head hclk]
puts $aim_out [format "hclk: a Vt swap at its first cell moves FF by %.3f of SS" $hclk_ratio]
proc aim_hclk_cost {} {
    aim_cost hclk $::hclk_ratio
}
set hclk_before [aim_means hclk]
puts $aim_out "hclk before: [aim_text hclk $hclk_before]"
set hclk_cells [hclk_head_cells $aim_hclk_levels]
set hclk_masters {}
foreach size $aim_hclk_sizes {
    foreach vt $aim_hclk_vts {
        set master [aim_master $size $vt]
        if {$master ne ""} { lappend hclk_masters $master }
    }
}
for {set round 0} {$round < 2} {incr round} {
    foreach inst $hclk_cells {
        aim_pick $inst $hclk_masters aim_hclk_cost
    }
}
puts $aim_out "hclk cells: [join [lmap inst $hclk_cells { format %s=%s [$inst getName] [[$inst getMaster] getName] }] {, }]"
puts $aim_out "hclk after: [aim_text hclk [aim_means hclk]]"
close $aim_out
detailed_placement
estimate_parasitics -placement
