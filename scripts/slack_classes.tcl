# Worst slack of the top by path class

foreach name {IN_DB SPEF TILE_LIB} {
    if {![file isfile $::env($name)]} { error "slack classes: $::env($name) is missing" }
}
source flow/common/kit.tcl
read_liberty $::env(TILE_LIB)
read_db $::env(IN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc place_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set cell [get_cells -of_objects $pin]
    if {[regexp {^u_tile[0-9]+$} [get_full_name $cell]]} { return tile }
    return top
}

set out [open $::env(OUT) w]
puts $out "# worst slack by path class at $::env(CORNER), $::env(IN_DB) with $::env(SPEF), written by scripts/slack_classes.tcl"
foreach side {max min} {
    set worst {}
    set count {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set from [place_of [get_property $path startpoint]]
        set to [place_of [get_property $path endpoint]]
        set class "$from->$to"
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        dict incr count $class
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
    }
    if {![dict size $worst]} { error "slack classes: no $side path at $::env(CORNER)" }
    foreach class [lsort [dict keys $worst]] {
        puts $out [format "%-3s %-5s %-12s %7d %9.2f" $::env(CORNER) [expr {$side eq "max" ? "setup" : "hold"}] \
            $class [dict get $count $class] [dict get $worst $class]]
    }
}
close $out
