# Clock arrival by register group at one corner

source scripts/load_routed.tcl
if {$level ne "rxdsp"} { error "clock groups: the top only" }
set out_name $analysis/clock_groups_$corner[expr {$flat ? "_flat" : ""}].txt

# Mean rising arrival at a pin
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} { return {} }
    list $clock [expr {($early + $late) / 2.0}]
}

proc stats {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# Register clock pins by group
set groups {}
set register_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $tiles || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
    set found [arrival $pin]
    if {![llength $found]} continue
    lassign $found clock time
    set module [lindex [split [lindex [split $name /] 0] .] 0]
    if {$module eq $name} { set module "top level" }
    if {[string match u_tile* $module]} { set module tiles,$module }
    dict lappend groups "$module ($clock)" $time
    dict set register_clock $name $time
}
if {![dict size $groups]} { error "clock groups: no register arrival found" }

# Port registers
set ports {}
foreach {side from_to point} [list -from [all_inputs -no_clocks] endpoint -to [all_outputs] startpoint] {
    foreach path [find_timing_paths $side $from_to -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint] {
        set name [get_full_name [get_cells -of_objects [get_property $path $point]]]
        if {[string match u_tile* $name] || ![dict exists $register_clock $name]} continue
        if {[get_name [get_property $path ${point}_clock]] eq "clk"} {
            dict set ports $name [dict get $register_clock $name]
        }
    }
}
if {![dict size $ports]} { error "clock groups: no port register found" }

# Tile boundary registers
proc boundary {tile direction} {
    upvar #0 register_clock register_clock flat flat
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        if {[get_property $pin direction] ne $direction} continue
        if {[lindex [split [get_full_name $pin] /] end] in {clk scan_en test_mode}} continue
        lappend pins $pin
    }
    set side [expr {$direction eq "input" && !$flat ? "-to" : "-through"}]
    set point [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
    set found {}
    foreach path [find_timing_paths $side $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_cells -of_objects [get_property $path $point]]]
        if {[dict exists $register_clock $name] && ![string match u_tile* $name]} {
            dict set found $name [dict get $register_clock $name]
        }
    }
    if {![dict size $found]} { error "clock groups: no boundary register on the ${direction}s of $tile" }
    return [dict values $found]
}

# Tiles' own registers
set tile_arrival {}
if {$flat} {
    foreach tile $tiles {
        dict set tile_arrival $tile [lindex [stats [dict get $groups "tiles,$tile (clk)"]] 2]
    }
} else {
    set liberty $build/rxdsp_tile$suffix/views/rxdsp_tile_$corner.lib
    set tree_min [tree_path $liberty min_clock_tree_path]
    set tree_max [tree_path $liberty max_clock_tree_path]
    foreach tile $tiles {
        lassign [arrival [get_pins $tile/clk]] - pin_time
        dict set tile_pin $tile $pin_time
        dict set tile_arrival $tile [expr {$pin_time + $tree_max}]
    }
}

# Report
set out [open $out_name w]
set top_clk {}
dict for {group times} $groups {
    if {[string match "*(clk)" $group] && ![string match tiles,* $group]} { lappend top_clk {*}$times }
}
set mean [lindex [stats $top_clk] 2]
puts $out [format "rxdsp at %s%s, func mode, arrival midway between early and late (ps)" $corner \
    [expr {$flat ? ", flat with the tiles' netlists" : ""}]]
puts $out [format "mean over the top's clk registers %.1f (the constraints' mean %.1f)\n" $mean \
    [mean_clock_arrival clk]]
puts $out [format "%-32s %6s %8s %8s %8s %8s" group registers min mean max spread]
foreach group [lsort [dict keys $groups]] {
    lassign [stats [dict get $groups $group]] count low average high
    puts $out [format "%-32s %6d %8.1f %8.1f %8.1f %8.1f" [string map {tiles, ""} $group] $count $low $average $high \
        [expr {$high - $low}]]
}
lassign [stats [dict values $ports]] count low average high
puts $out [format "%-32s %6d %8.1f %8.1f %8.1f %8.1f" "port registers (clk)" $count $low $average $high \
    [expr {$high - $low}]]
puts $out [format "port registers from the mean: %+.1f to %+.1f ps (limit %.0f, 5%% of the period)" [expr {$low - $mean}] \
    [expr {$high - $mean}] [expr {0.05 * [get_property [get_clocks clk] period]}]]
lassign [stats $top_clk] count low average high
puts $out [format "skew of the top's clk registers: %.1f ps" [expr {$high - $low}]]
set all [concat $top_clk [dict values $tile_arrival]]
puts $out [format "skew with the tiles' registers (%s): %.1f ps\n" [expr {$flat ? "all of them" : "at pin + insertion"}] \
    [expr {max($high, [tcl::mathfunc::max {*}$all]) - min($low, [tcl::mathfunc::min {*}$all])}]]

if {!$flat} {
    puts $out [format "tile insertion from the %s view: min_clock_tree_path %.1f, max_clock_tree_path %.1f" \
        $corner $tree_min $tree_max]
}
puts $out "offset = the tile's registers less the top's registers that talk to it (positive: the tile is later)"
puts $out [format "%-8s %8s %10s %10s %6s %8s %8s %6s %8s %8s" tile pin "tile regs" "less top" \
    into mean offset from mean offset]
set offsets {}
foreach tile $tiles {
    set into [stats [boundary $tile input]]
    set from [stats [boundary $tile output]]
    set regs [dict get $tile_arrival $tile]
    set pin [expr {$flat ? "-" : [format %.1f [dict get $tile_pin $tile]]}]
    puts $out [format "%-8s %8s %10.1f %+10.1f %6d %8.1f %+8.1f %6d %8.1f %+8.1f" $tile $pin $regs [expr {$regs - $mean}] \
        [lindex $into 0] [lindex $into 2] [expr {$regs - [lindex $into 2]}] \
        [lindex $from 0] [lindex $from 2] [expr {$regs - [lindex $from 2]}]]
    lappend offsets [expr {$regs - $mean}]
}
puts $out [format "tiles' registers less the top's mean: %+.1f to %+.1f ps" [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets]]

# Trunk
if {!$flat} {
    puts $out [format "\n%-20s %8s %8s %12s" "trunk buffer" input output "net (um)"]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^clk_(root|balance|trunk)} $name]} continue
        set wire [[[$inst findITerm Y] getNet] getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        lappend trunk [format "%-20s %8.1f %8.1f %12.1f" $name [lindex [arrival [get_pins $name/A]] 1] \
            [lindex [arrival [get_pins $name/Y]] 1] $length]
    }
    puts $out [join [lsort $trunk] \n]
}
close $out
puts "clock groups: $out_name"
