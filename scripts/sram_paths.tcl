# SRAM clock offsets and worst paths

if {[info exists ::env(LEVEL)] && $::env(LEVEL) ni {"" rxdsp_tile}} {
    error "sram paths: the tile only, not LEVEL=$::env(LEVEL)"
}
set ::env(LEVEL) rxdsp_tile
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "sram paths: SIGNOFF_MODE must be func or shift, not $mode" }
source scripts/load_routed.tcl
set layout $build/rxdsp_tile$suffix/final.odb
set out_name $analysis/sram_paths.txt

# SRAMs and their pins
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
if {![llength $srams]} { error "sram paths: no SRAM in $layout" }
set srams [lsort $srams]
set sram_inputs {}
set sram_outputs {}
foreach sram $srams {
    foreach pin [get_pins -of_objects [get_cells $sram]] {
        if {[lindex [split [get_full_name $pin] /] end] eq "clk"} continue
        if {[get_property $pin direction] eq "input"} { lappend sram_inputs $pin } else { lappend sram_outputs $pin }
    }
}
set register_inputs {}
foreach pin [all_registers -data_pins] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $srams} { lappend register_inputs $pin }
}

# Late rising arrival
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return {} }
    return $late
}

# Registers' mean
# Late arrivals, as the clock tree quotes latency. The constraints' midway mean is about 3 ps nearer.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $srams || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
    set late [late_arrival $pin]
    if {$late ne ""} { lappend arrivals $late }
}
if {![llength $arrivals]} { error "sram paths: no register of clk has a clock arrival" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

# Clock offsets
set rows [list [format "%-6s %-6s %-12s %8s  %s" $mode $corner wires - $spef]]
foreach sram $srams {
    set late [late_arrival [get_pins $sram/clk]]
    if {$late eq ""} { error "sram paths: clk does not reach $sram/clk" }
    lappend rows [format "%-6s %-6s %-12s %+8.1f  %s/clk at %.1f, registers at %.1f" $mode $corner "clock ahead" \
        [expr {$mean - $late}] $sram $late $mean]
}

# Worst paths
proc worst_path {args} {
    set worst {}
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        if {![llength $worst] || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

set hold_requirement {}
foreach {kind side selection} [list write setup [list -to $sram_inputs -path_delay max] \
        write hold [list -to $sram_inputs -path_delay min] \
        read setup [list -through $sram_outputs -to $register_inputs -path_delay max] \
        read hold [list -through $sram_outputs -to $register_inputs -path_delay min]] {
    set path [worst_path {*}$selection]
    if {![llength $path]} { error "sram paths: no $kind path is timed for $side at $corner in $mode mode" }
    set end [get_full_name [get_property $path endpoint]]
    if {$kind eq "write"} {
        set where $end
    } else {
        set where [get_full_name [get_property $path startpoint]]
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {[lindex [split $name /] 0] in $srams} { set where $name }
        }
        append where " -> $end"
    }
    lappend rows [format "%-6s %-6s %-12s %+8.1f  %s" $mode $corner "$kind $side" [get_property $path slack] $where]

    if {"$kind $side" eq "write hold"} {
        with_output_to_variable text [list report_checks -path_delay min -to [get_property $path endpoint] -digits 3]
        if {![regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold_requirement]} {
            error "sram paths: no library hold time in the check at $end"
        }
    }
}

# Table
set title "rxdsp_tile$suffix, $layout (sha256 [string range [lindex [exec sha256sum $layout] 0] 0 11])"
set requirements {}
set table {}
if {[file isfile $out_name]} {
    set file [open $out_name]
    set lines [split [read -nonewline $file] \n]
    close $file
    if {[string first $title [lindex $lines 0]] == 0} {
        foreach {- value side} [regexp -all -inline {([-0-9.]+) ps at (SS|FF)} [lindex $lines 0]] {
            dict set requirements $side $value
        }
        foreach line $lines {
            if {[regexp {^(func|shift)\s+(SS|FF)\s} $line -> row_mode row_corner]} {
                dict lappend table "$row_mode $row_corner" $line
            }
        }
    }
}
dict set requirements $corner $hold_requirement
dict set table "$mode $corner" $rows

set out [open $out_name w]
set stated [lmap each_corner {SS FF} {
    if {![dict exists $requirements $each_corner]} continue
    format "%.1f ps at %s" [dict get $requirements $each_corner] $each_corner
}]
puts $out "$title; SRAM hold requirement at the worst write-hold input, from its Liberty: [join $stated {, }]"
puts $out "clock ahead: the registers' mean late arrival of clk less the SRAM's; slacks are the worst of each kind (ps)\n"
puts $out [format "%-6s %-6s %-12s %8s  %s" mode corner kind ps where]
foreach each_mode {func shift} {
    foreach each_corner {SS FF} {
        set key "$each_mode $each_corner"
        if {[dict exists $table $key]} { puts $out [join [dict get $table $key] \n] }
    }
}
close $out
puts "sram paths: $out_name"
