# Clock arrival trim by Vt

source $::env(FLOW_SETTINGS)
source flow/top/corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
source flow/common/parasitics.tcl
proc read_wires {} {
    global corners
    foreach each $corners {
        read_spef -corner $each $::env(IN_SPEF)
    }
}
read_wires
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
read_wires
source flow/top/clock.tcl
source flow/top/aim_table.tcl

set block [ord::get_db_block]
set aim_targets [arrival_table $clock_aim_table]
set tile_iterms {}
foreach name [concat {*}$tile_rows] {
    lappend tile_iterms [[$block findInst $name] findITerm $clock_port]
}
set insertion {}
foreach corner $corners {
    dict set insertion $corner [block_insertion $::env(VIEWS)/rxdsp_tile_$corner.lib]
}
proc gaps {} {
    global tile_iterms insertion
    lmap corner {SS FF} { tile_register_gap $tile_iterms [dict get $insertion $corner] $corner }
}
proc worst {side corner} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}
proc slacks {} {
    set found {}
    foreach side {max min} {
        foreach corner {SS FF} {
            dict set found $side $corner [worst $side $corner]
        }
    }
    return $found
}
proc slack_text {found} {
    format "setup SS %.1f FF %.1f, hold SS %.1f FF %.1f" [dict get $found max SS] [dict get $found max FF] \
        [dict get $found min SS] [dict get $found min FF]
}
# Slack guard
proc guard_ok {before after} {
    foreach side {max min} {
        foreach corner {SS FF} {
            set old [dict get $before $side $corner]
            set new [dict get $after $side $corner]
            if {$new < $::trim_slack_floor && $new < $old - 0.05} { return 0 }
        }
    }
    return 1
}

# Vt twins of a master
proc vt_twins {master} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> stem]} { return [list $master] }
    set twins {}
    foreach vt $::trim_vts {
        set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_$vt]
        if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} { lappend twins $twin }
    }
    return $twins
}

# Vt combinations
proc combinations {insts} {
    set combos [list {}]
    foreach inst $insts {
        set next {}
        foreach combo $combos {
            foreach master [vt_twins [$inst getMaster]] {
                lappend next [concat $combo [list [list $inst $master]]]
            }
        }
        set combos $next
    }
    return $combos
}
# Apply a combination
proc apply_combo {combo} {
    foreach pair $combo {
        lassign $pair inst master
        if {[$inst getMaster] eq $master} continue
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $kept
    }
}

# Trim one clock
proc trim_clock {clock insts out} {
    global aim_targets
    set original [lmap inst $insts { list $inst [$inst getMaster] }]
    set before_slacks [slacks]
    set ranked {}
    foreach combo [combinations $insts] {
        apply_combo $combo
        set means [aim_means $clock]
        set changed 0
        foreach pair $combo old $original {
            if {[lindex $pair 1] ne [lindex $old 1]} { incr changed }
        }
        lappend ranked [list [aim_error $clock $means] $changed $combo $means]
    }
    # Least error, then fewest changes
    set ranked [lsort -real -index 0 [lsort -integer -index 1 [lmap entry $ranked {
        lset entry 0 [expr {round([lindex $entry 0] * 2) / 2.0}]
    }]]]
    set kept ""
    foreach entry $ranked {
        lassign $entry error changed combo means
        apply_combo $combo
        set after_slacks [slacks]
        if {[guard_ok $before_slacks $after_slacks]} {
            set kept $entry
            break
        }
        puts $out [format "%s: refused %s (%.1f ps): %s" $clock [combo_text $combo] $error [slack_text $after_slacks]]
    }
    if {$kept eq ""} {
        apply_combo $original
        puts $out "$clock: every combination was refused by the guard; the cells are left as they were"
        return $original
    }
    lassign $kept error changed combo means
    puts $out [format "%s: kept %s, %d of %d cells changed: %s" $clock [combo_text $combo] $changed [llength $insts] \
        [aim_text $clock $means]]
    puts $out "$clock slack after: [slack_text [slacks]]"
    return $combo
}
proc combo_text {combo} {
    join [lmap pair $combo { format %s=%s [[lindex $pair 0] getName] [[lindex $pair 1] getName] }] " "
}

set out [open $::env(REPORTS)/trim.txt w]
puts $out "trim at the table $clock_aim_table (ps, mean arrival at the top's own registers, extracted wires)"
set before [dict create clk [aim_means clk] hclk [aim_means hclk]]
set gap_before [gaps]
puts $out "before: clk [aim_text clk [dict get $before clk]]; hclk [aim_text hclk [dict get $before hclk]]"
puts $out [format "before: tiles' registers less the top's SS %.1f, FF %.1f; %s" {*}$gap_before [slack_text [slacks]]]

# clk
set root_cells [list [$block findInst clk_root]]
foreach inst [$block getInsts] {
    if {[string match clk_aim_root* [$inst getName]]} { lappend root_cells $inst }
}
set combo [trim_clock clk $root_cells $out]
if {[aim_error clk [aim_means clk]] > $trim_tolerance} {
    # Register head and levels below
    set head ""
    foreach inst [$block getInsts] {
        if {[string match clk_aim_register* [$inst getName]]} { set head $inst }
    }
    if {$head eq ""} { error "trim: no register head of the tree stage (clk_aim_register)" }
    set below [tree_head_cells [[$head findITerm Y] getNet] $trim_register_levels]
    set combo [trim_clock clk [concat $root_cells [list $head] $below] $out]
}
# hclk
set combo [trim_clock hclk [hclk_head_cells $trim_hclk_levels] $out]

set gap_after [gaps]
puts $out "after: clk [aim_text clk [aim_means clk]]; hclk [aim_text hclk [aim_means hclk]]"
puts $out [format "after: tiles' registers less the top's SS %.1f, FF %.1f; %s" {*}$gap_after [slack_text [slacks]]]
close $out
write_db $::env(OUT_DB)
