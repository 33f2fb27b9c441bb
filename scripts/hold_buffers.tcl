# Hold buffers by path class

if {![info exists ::env(CORNER)]} { set ::env(CORNER) FF }
source scripts/load_routed.tcl
source [expr {$level eq "rxdsp" ? "flow/top/settings.tcl" : "flow/tile/settings.tcl"}]
set block [ord::get_db_block]
set out_name $analysis/hold_buffers_${level}_$corner.txt

# Hold buffers and resized HB port buffers
proc is_hold_buffer {inst} {
    expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getMTerm] }
    }
    error "hold buffers: [$inst getName] has no output"
}

proc is_synchronizer {name} {
    expr {[string match *u_sync_* $name] || [string match u_reset_sync_* $name]}
}

# Class of a hold path from its two ends
proc path_class {path} {
    upvar #0 tiles tiles
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_cell [expr {[$start is_top_level_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
    set end_cell [expr {[$end is_top_level_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
    if {[string match */SI $end_name] || [string match *scan_in* $end_name] || [string match *scan_in* $start_name] \
            || [string match *scan_out* $end_name]} {
        return "scan shift"
    }
    if {$end_cell ne "" && $end_cell ni $tiles && [[[[ord::get_db_block] findInst $end_cell] getMaster] isBlock]} {
        return "SRAM inputs"
    }
    if {$end_cell in $tiles || ($start_cell eq "" && [llength $tiles] == 0)} { return "top to tile" }
    if {$start_cell in $tiles || ($end_cell eq "" && [llength $tiles] == 0)} { return "tile to top" }
    if {[is_synchronizer $start_cell] || [is_synchronizer $end_cell]
            || [get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
        return "crossings"
    }
    if {$start_cell eq "" || $end_cell eq ""} { return "ports" }
    return "other"
}

# Hold buffers by class
if {$level eq "rxdsp_tile"} { set tiles {} }
set held {}
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} { dict set held [$inst getName] 1 }
}
if {![dict size $held]} { error "hold buffers: no hold buffer in $level" }
set classes {}
set paths {}
foreach name [dict keys $held] {
    set pin [get_pins $name/[[output_pin [$block findInst $name]] getName]]
    set path [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
        dict incr classes "no timed path"
        continue
    }
    set class [path_class $path]
    dict incr classes $class
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $paths $class "$start -> $end"]} continue
    set padding 0.0
    set before ""
    foreach point [get_property $path points] {
        set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {$before ne "" && [lindex $before 0] eq $cell && [dict exists $held $cell]} {
            set padding [expr {$padding + [get_property $point arrival] - [lindex $before 1]}]
        }
        set before [list $cell [get_property $point arrival]]
    }
    dict set paths $class "$start -> $end" [list [get_property $path slack] $padding]
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Scan links
proc arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "hold buffers: no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Clock path of a flop
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set gate [$driver getInst]
        dict set path [$net getName] [get_pins [$gate getName]/[[$driver getMTerm] getName]]
        if {![info exists first_gate] && [string match ICG* [[$gate getMaster] getName]]} { set first_gate [$gate getName] }
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} { set input [$gate findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    if {[info exists first_gate]} { dict set path gate $first_gate }
    return $path
}

set links {}
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [$si getNet]
    set on_link 0
    set source ""
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set before [$driver getInst]
        if {[$before findITerm SI] ne "NULL"} {
            set source $before
            break
        }
        if {[is_hold_buffer $before]} { incr on_link }
        set input ""
        foreach iterm [$before getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    if {$source eq ""} continue
    set capture [arrival [get_pins [$inst getName]/CLK]]
    set launch [arrival [get_pins [$source getName]/CLK]]
    set launch_path [clock_path $source]
    set capture_path [clock_path $inst]
    set gated [expr {[dict exists $launch_path gate] ? [dict get $launch_path gate] : ""}]
    set other_gate [expr {$gated ne ([dict exists $capture_path gate] ? [dict get $capture_path gate] : "")}]
    set parted 0.0
    dict for {name pin} [dict remove $capture_path gate] {
        if {[dict exists $launch_path $name]} {
            set parted [expr {$capture + $launch - 2 * [arrival $pin]}]
            break
        }
    }
    set same [expr {[[$inst findITerm CLK] getNet] eq [[$source findITerm CLK] getNet]}]
    dict lappend links [expr {$same ? "same leaf" : "other leaf"}] [list $on_link [expr {abs($capture - $launch)}] $parted $other_gate]
}

proc mean {values} {
    if {![llength $values]} { return "-" }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report
set out [open $out_name w]
puts $out "$level at $corner, func mode: [dict size $held] hold buffers (hold* and HB cells), by the worst hold path through each"
puts $out "slack and padding (the buffers' cell delay) are medians over the paths (ps)\n"
puts $out [format "%-16s %7s %6s %7s %8s %8s  %s" class buffers paths slack padding "no need" "least slack"]
foreach class [lsort [dict keys $classes]] {
    set count [dict get $classes $class]
    if {![dict exists $paths $class]} {
        puts $out [format "%-16s %7d" $class $count]
        continue
    }
    set items [dict get $paths $class]
    set slacks [lmap {key item} $items { lindex $item 0 }]
    set paddings [lmap {key item} $items { lindex $item 1 }]
    set spare [llength [lmap {key item} $items { if {[lindex $item 0] - [lindex $item 1] >= $hold_margin} { set key } else continue }]]
    set worst [lindex [lsort -real -index 1 [lmap {key item} $items { list $key [lindex $item 0] }]] 0]
    puts $out [format "%-16s %7d %6d %7.1f %8.1f %8d  %.1f %s" $class $count [dict size $items] [median $slacks] \
        [median $paddings] $spare [lindex $worst 1] [lindex $worst 0]]
}
puts $out "(no need: paths whose slack exceeds their buffers' delay by the repair's margin of $hold_margin ps)"
if {[llength $tiles]} {
    puts $out "\nboundary paths with hold buffers, by tile"
    foreach class {"top to tile" "tile to top"} {
        if {![dict exists $paths $class]} continue
        set count {}
        dict for {key item} [dict get $paths $class] {
            regexp {(u_tile\d+)/} $key -> tile
            dict incr count $tile
        }
        puts $out [format "%-12s %s" $class [join [lmap tile [lsort [dict keys $count]] { string cat $tile " " [dict get $count $tile] }] ", "]]
    }
}
puts $out "\nscan links from flop to flop: skew is the two flops' clock arrivals apart, parted the clock path of both"
puts $out "below their common buffer, whose 5% derates take a twentieth of it from hold, and gates the links whose"
puts $out "flops sit behind different clock gates (ps; means)"
puts $out [format "%-11s %6s %9s %8s %6s %10s %10s %8s %10s" clock links buffered buffers skew "parted, b" "parted, o" gates "gates, b"]
dict for {kind items} $links {
    set buffered [lmap item $items { if {[lindex $item 0]} { set item } else continue }]
    set others [lmap item $items { if {![lindex $item 0]} { set item } else continue }]
    puts $out [format "%-11s %6d %9d %8d %6s %10s %10s %8d %10d" $kind [llength $items] [llength $buffered] \
        [tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 0 }]] [mean [lmap item $items { lindex $item 1 }]] \
        [mean [lmap item $buffered { lindex $item 2 }]] [mean [lmap item $others { lindex $item 2 }]] \
        [tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 3 }]] [tcl::mathop::+ 0 {*}[lmap item $buffered { lindex $item 3 }]]]
}
puts $out "(b: links with hold buffers, o: the others)"
close $out
puts "hold buffers: $out_name"
