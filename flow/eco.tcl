# Routed ECO

source $::env(FLOW_SETTINGS)
source $::env(LEVEL_CORNERS)
read_db $::env(IN_DB)
set ::clock_tree_built 1
source flow/common/parasitics.tcl

# Read the extracted wires before the constraints and again after them. The port budgets count
# from the register nearest the mean clock arrival on these wires, and a load set by the
# constraints is timed wrongly until the wires are read again.
proc read_wires {} {
    global corners
    if {[llength $corners] > 1} {
        foreach each $corners {
            read_spef -corner $each $::env(IN_SPEF)
        }
    } else {
        read_spef $::env(IN_SPEF)
    }
}
read_wires
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_wires
set reports $::env(REPORTS)

# Margins
set eco_slew_margin 20
set eco_cap_margin 10
set eco_setup_margin 5
set eco_hold_floor 0
set eco_output_hold_floor 0
set eco_tile_hold_floor 0
set eco_tile_hold_pins {}
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_rounds 4
# Hold fixes near setup limit
set eco_hold_setup_room ""
set eco_hold_keep 0
set eco_hold_fast_cell BUFx2_ASAP7_75t_R
# Hold guard mode
set eco_hold_guard [expr {[info exists hold_guard] ? $hold_guard : ""}]
set eco_guard_setup [expr {[info exists hold_guard_setup] ? $hold_guard_setup : 10}]

set test_ports [get_ports -quiet {scan_en test_mode}]
set block [ord::get_db_block]

# Counts
proc failing_endpoints {side {floor 0}} {
    llength [find_timing_paths -path_delay $side -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1]
}
# Endpoints under the hold floor
proc hold_endpoints {} {
    set floor $::eco_hold_floor
    set port_floor [expr {max($floor, $::eco_output_hold_floor, $::eco_tile_hold_floor)}]
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $port_floor -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        if {$slack <= $floor} {
            lappend pins $pin
        } elseif {[$pin is_top_level_port]} {
            if {[get_property $pin direction] eq "output" && $slack <= $::eco_output_hold_floor} { lappend pins $pin }
        } elseif {$slack <= $::eco_tile_hold_floor} {
            foreach pattern $::eco_tile_hold_pins {
                if {[string match $pattern [get_full_name $pin]]} {
                    lappend pins $pin
                    break
                }
            }
        }
    }
    return $pins
}
proc electrical_misses {} {
    global test_ports
    unset_case_analysis $test_ports
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set_case_analysis 0 $test_ports
    return $count
}
# Slew and capacitance misses
proc electrical_pins {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}
# Upsize drivers of slew misses
proc size_up_drivers {margin_percent} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set limit [expr {320.0 * (100 - $margin_percent) / 100.0}]
    set block [ord::get_db_block]
    set db [ord::get_db]
    set resized 0
    foreach name [electrical_pins] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            set driver_net [[$block findBTerm $name] getNet]
        } else {
            set driver_net [$iterm getNet]
        }
        set driver ""
        foreach term [$driver_net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || [$driver isDoNotTouch]} {
            puts "eco: no driver to size up for $name"
            continue
        }
        for {set step 0} {$step < 3} {incr step} {
            set worst 0
            foreach term [$driver_net getITerms] {
                if {![$term isInputSignal]} continue
                set slew [get_property [get_pins [$term getName]] slew_max]
                if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
            }
            if {$worst <= $limit} break
            set master [[$driver getMaster] getName]
            set next ""
            if {[regexp {^(BUFx\w+?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
                set index [lsearch -exact $sizes $size]
                if {$index >= 0 && $index < [llength $sizes] - 1} {
                    set next [$db findMaster [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$vt]
                }
            } elseif {[regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> base vt]} {
                set next [$db findMaster ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "SL"}]]
            }
            if {$next eq "" || $next eq "NULL"} break
            $driver swapMaster $next
            incr resized
        }
        puts [format "eco: %s driven by %s (%s), worst slew %.1f ps" $name [$driver getName] \
            [[$driver getMaster] getName] $worst]
    }
    puts "eco: $resized size steps on the drivers of electrical misses"
}
proc worst {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return none }
    format %.1f [get_property [lindex $paths 0] slack]
}
proc counts {} {
    list setup [failing_endpoints max] hold [llength [hold_endpoints]] electrical [electrical_misses] \
        worst_setup [worst max] worst_hold [worst min]
}

# Cells before the ECO
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

# Level edits
set edited 0
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
    foreach inst [$block getInsts] {
        if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} { incr edited }
    }
}

# Report name
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
set out [open $reports/[expr {[info exists ::env(ECO_CHECK)] ? "${eco_name}_check" : $eco_name}].txt w]
set before [counts]
puts $out "before: $before"
set misses [expr {[dict get $before setup] + [dict get $before hold] + [dict get $before electrical]}]
# Endpoints behind delay cells
proc guarded_endpoints {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match eco_hold* [$inst getName]]} continue
        set net [[$inst findITerm [output_name $inst]] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            # Stacked delay cells report the end of the chain
            if {[string match eco_hold* [[$iterm getInst] getName]]} continue
            set pin [get_pins [$iterm getName]]
            lappend found [list [$inst getName] [get_full_name $pin] [endpoint_setup $pin]]
        }
        foreach port [$net getBTerms] {
            lappend found [list [$inst getName] [$port getName] [endpoint_setup [get_ports [$port getName]]]]
        }
    }
    return $found
}
proc output_name {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getMTerm] getName] }
    }
}
proc endpoint_setup {pin} {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {![llength $paths]} { return none }
    get_property [lindex $paths 0] slack
}

if {[info exists ::env(ECO_CHECK)]} {
    puts $out "edits: $edited"
    set short 0
    if {$eco_hold_guard eq "measured"} {
        foreach entry [guarded_endpoints] {
            lassign $entry cell pin slack
            set low [expr {$slack eq "none" || $slack < $eco_guard_setup}]
            puts $out [format "guarded %s %s setup %s%s" $cell $pin $slack [expr {$low ? " BELOW $eco_guard_setup" : ""}]]
            incr short $low
        }
        puts $out "guarded endpoints below $eco_guard_setup ps of setup: $short"
    }
    close $out
    if {$misses || $edited} { error "eco check: $misses misses and $edited edits left, see $reports/${eco_name}_check.txt" }
    if {$short} { error "eco check: $short endpoints behind delay cells below $eco_guard_setup ps of setup" }
    puts "eco check: nothing left"
    exit
}
if {$misses == 0 && $edited == 0} {
    puts $out "changes: 0"
    close $out
    puts "eco: nothing to repair"
    file copy -force $::env(IN_DB) $::env(OUT_DB)
    file mtime $::env(OUT_DB) [clock seconds]
    exit
}

# Repair
global_route -start_incremental
if {[dict get $before electrical] && [info exists eco_electrical_by_size]} {
    # Size drivers up instead of running the full electrical repair. On the extracted wires the
    # full repair buffers thousands of nets into and over the tiles to mend a few slew misses.
    unset_case_analysis $test_ports
    size_up_drivers $eco_slew_margin
    set_case_analysis 0 $test_ports
} elseif {[dict get $before electrical]} {
    unset_case_analysis $test_ports
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_case_analysis 0 $test_ports
}
if {[dict get $before setup]} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
# Legalize new and resized cells
proc legalize {} {
    global masters
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Measured setup guard
# A legalized delay cell can cost far more setup than its own delay (longer wire, extra load,
# slower slew at the register). Its cost is therefore measured on estimated wires before and
# after legalization, and the cell becomes the fast cell or is removed where too little is left.
proc estimated_setup {pins} {
    estimate_parasitics -placement
    set slacks {}
    foreach pin $pins { dict set slacks [get_full_name $pin] [endpoint_setup $pin] }
    return $slacks
}
proc remove_delay_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm [output_name $inst]] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
proc guard_cells {pins cells real before} {
    global eco_guard_setup eco_hold_fast_cell eco_hold_keep guard_log
    legalize
    set after [estimated_setup $pins]
    set fast {}
    dict for {pin inst} $cells {
        lassign [dict get $real $pin] setup hold
        set cost [expr {[dict get $before $pin] - [dict get $after $pin]}]
        set left [expr {$setup - $cost}]
        lappend guard_log [format "%s %s: setup %.1f, cell cost %.1f, left %.1f" $inst $pin $setup $cost $left]
        if {$left < $eco_guard_setup} { lappend fast $pin }
    }
    foreach pin $fast {
        set cell [[ord::get_db_block] findInst [dict get $cells $pin]]
        $cell swapMaster [[ord::get_db] findMaster $eco_hold_fast_cell]
    }
    if {![llength $fast]} return
    legalize
    set after [estimated_setup $pins]
    foreach pin $fast {
        lassign [dict get $real $pin] setup hold
        set left [expr {$setup - ([dict get $before $pin] - [dict get $after $pin])}]
        set name [dict get $cells $pin]
        if {$left >= $eco_guard_setup} {
            lappend guard_log [format "%s %s: fast cell, left %.1f" $name $pin $left]
        } elseif {$hold >= $eco_hold_keep} {
            remove_delay_cell [[ord::get_db_block] findInst $name]
            lappend guard_log [format "%s %s: taken out, left %.1f with the fast cell, hold %.1f kept" $name $pin $left $hold]
        } else {
            lappend guard_log [format "%s %s: fast cell kept, left %.1f, hold %.1f" $name $pin $left $hold]
        }
    }
}
set guard_log {}

if {[dict get $before hold]} {
    # Insert delay cells directly, one per failing endpoint, because the built-in hold repair
    # pads far more paths than fail.
    for {set round 0} {$round < $eco_hold_rounds} {incr round} {
        set pins [hold_endpoints]
        if {![llength $pins]} break
        if {$eco_hold_guard eq "measured"} {
            foreach pin $pins {
                dict set guard_pins [get_full_name $pin] $pin
                dict set guard_real [get_full_name $pin] [list [endpoint_setup $pin] \
                    [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]]
            }
            set guard_before [estimated_setup $pins]
        }
        foreach pin $pins {
            if {[$pin is_top_level_port] && [get_property $pin direction] ne "output"} {
                error "eco: hold miss at the port [get_full_name $pin]"
            }
            set cell $eco_hold_cell
            if {$eco_hold_setup_room ne ""} {
                set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
                set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
                if {$setup < $eco_hold_setup_room} {
                    if {$hold >= $eco_hold_keep} continue
                    set cell $eco_hold_fast_cell
                }
            }
            if {$eco_hold_guard eq "measured"} {
                set guard_known [lmap inst [$block getInsts] {$inst getName}]
            }
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
            if {$eco_hold_guard eq "measured"} {
                foreach inst [$block getInsts] {
                    if {[string match eco_hold* [$inst getName]] && [$inst getName] ni $guard_known} {
                        dict set guard_new [get_full_name $pin] [$inst getName]
                    }
                }
            }
        }
        if {$eco_hold_guard eq "measured"} {
            if {[info exists guard_new]} {
                guard_cells [lmap name [dict keys $guard_new] {dict get $guard_pins $name}] $guard_new $guard_real $guard_before
                unset guard_new
            }
            unset guard_real guard_pins guard_before
            read_wires
        }
    }
}
legalize

# Changes and touched nets
set added {}
set resized {}
set moved {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
        # A Vt swap may keep its wires, because footprint and pins are unchanged.
        if {[info exists vt_swaps_keep_wires] && [regsub {_(R|L|SL)$} [dict get $masters $name] {}] eq \
                [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
            continue
        }
    } elseif {[dict get $locations $name] ne [$inst getLocation]} {
        lappend moved $name
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set removed 0
dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set drc $reports/${eco_name}_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $route_iterations -verbose 0
set violations 0
if {[file exists $drc]} {
    set file [open $drc]
    set violations [regexp -all -line {^violation type} [read $file]]
    close $file
}
write_db $::env(OUT_DB)

puts $out "changes: [expr {[llength $added] + [llength $resized] + [llength $moved] + $removed}]"
puts $out "added [llength $added], resized [llength $resized], moved [llength $moved], removed $removed,\
    nets rerouted [dict size $touched]"
puts $out "router violations: $violations"
foreach line $guard_log { puts $out "guard: $line" }
foreach name [lsort $added] { puts $out "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $resized] { puts $out "resized $name [dict get $masters $name] -> [[[$block findInst $name] getMaster] getName]" }
close $out
if {$violations} {
    error "the router left $violations violations after the ECO, listed in $drc"
}
