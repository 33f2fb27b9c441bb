# Worst setup paths of one level at SS

if {![info exists ::env(CORNER)]} { set ::env(CORNER) SS }
source scripts/load_routed.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count [setting PATHS 5]
set out_name $analysis/worst_paths_${level}_$corner.txt
if {$level eq "rxdsp"} {
    set tree_max [tree_path $build/rxdsp_tile$suffix/views/rxdsp_tile_$corner.lib max_clock_tree_path]
}

proc arrival {pin side} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "worst paths: no rising clock arrival at [get_full_name $pin]"
    }
    expr {$side eq "early" ? $early : $side eq "late" ? $late : ($early + $late) / 2.0}
}

# Pin centre (um)
proc location {pin} {
    upvar #0 block block dbu dbu
    if {[$pin is_top_level_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set name [get_full_name [get_cells -of_objects $pin]]
        set box [[[$block findInst $name] findITerm [lindex [split [get_full_name $pin] /] end]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc box {inst} {
    upvar #0 dbu dbu
    set box [$inst getBBox]
    lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($dbu)} }
}

# Floorplan region of a point
proc region {x y} {
    upvar #0 level level tiles tiles block block dbu dbu
    if {$level eq "rxdsp"} {
        set rows {}
        foreach tile $tiles {
            lassign [box [$block findInst $tile]] left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { return "$tile edge" }
            lappend rows $bottom $top
        }
        lassign [lsort -real -unique $rows] south_bottom south_top north_bottom north_top
        if {$y < $south_bottom} { return "south strip" }
        if {$y > $north_top} { return "north strip" }
        if {$y > $south_top && $y < $north_bottom} { return "row channel" }
        return "column channel"
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box $inst] left bottom right top
        set sram [expr {[string match u_input.* [$inst getName]] ? "input SRAM" : "output SRAM"}]
        if {$x >= $left - 1 && $x <= $right + 10 && $y >= $bottom && $y <= $top} { return "at the $sram" }
    }
    set core [$block getCoreArea]
    lassign [lmap edge [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$edge / double($dbu)} }] \
        left bottom right top
    set column [lindex {west centre east} [expr {min(2, int(3 * ($x - $left) / ($right - $left)))}]]
    set row [lindex {south middle north} [expr {min(2, int(3 * ($y - $bottom) / ($top - $bottom)))}]]
    return "$row $column"
}

proc register_clock {pin} {
    if {[$pin is_top_level_port]} { return "" }
    get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == true"
}

# Worst paths
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path slack] $path]
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
if {[llength $paths] < $count} { error "worst paths: [llength $paths] setup paths found, $count wanted" }

set out [open $out_name w]
puts $out "$level at $corner, func mode: the $count worst setup paths, one to an endpoint (ps, um)"
puts $out "wire: net delay and repeaters (BUF, INV, HB); logic: the other cells with clock to output; skew: the"
puts $out "capturing clock less the launching clock, midway between early and late, and for a tile's pin its"
puts $out "registers at the pin plus max_clock_tree_path of its view; depth as the flow counts it\n"
set index 0
foreach item $paths {
    lassign $item slack path
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch_pin [register_clock $start]
    set capture_pin [get_property $path endpoint_clock_pin]

    # Delay by kind
    set wire 0.0
    set logic 0.0
    set repeaters 0
    set cells {}
    set previous [expr {$launch_pin eq "" ? "" : [arrival $launch_pin late]}]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        set cell [expr {[$pin is_top_level_port] ? [get_full_name $pin] : [get_full_name [get_cells -of_objects $pin]]}]
        lappend cells $cell
        if {$previous ne ""} {
            set step [expr {$time - $previous}]
            set master [expr {[$pin is_top_level_port] ? "" : [get_property [get_property [get_cells $cell] liberty_cell] name]}]
            if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set wire [expr {$wire + $step}]
                incr repeaters
            } else {
                set logic [expr {$logic + $step}]
            }
        }
        set previous $time
    }
    set depth [expr {[llength [lsort -unique $cells]] - 2}]
    set skew 0.0
    if {$launch_pin ne "" && $capture_pin ne ""} {
        set skew [expr {[arrival $capture_pin mean] - [arrival $launch_pin mean]}]
        if {[get_full_name [get_cells -of_objects $capture_pin]] in $tiles} {
            set skew [expr {$skew + $tree_max}]
        }
    }

    lassign [location $start] start_x start_y
    lassign [location $end] end_x end_y
    set limit [expr {$wire > $logic ? "wire" : "logic depth"}]
    if {$skew < -15.0} { append limit " and clock skew" }
    puts $out [format "%d. slack %.1f, depth %d, %s" [incr index] $slack $depth $limit]
    puts $out [format "   start %s at (%.1f, %.1f), %s" [get_full_name $start] $start_x $start_y [region $start_x $start_y]]
    puts $out [format "   end   %s at (%.1f, %.1f), %s" [get_full_name $end] $end_x $end_y [region $end_x $end_y]]
    puts $out [format "   wire %.1f (%d repeaters, %.0f um apart), logic %.1f, skew %+.1f" $wire $repeaters \
        [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}] $logic $skew]
}
close $out
puts "worst paths: $out_name"
