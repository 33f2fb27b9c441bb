# Flat timing of rxdsp with its tiles

source scripts/flat_load.tcl

proc worst {paths} {
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

set out [open $::env(OUT) w]
puts $out "mode $mode"

# Whole design
set missed {}
foreach corner $corners {
    foreach side {max min} {
        set slack [worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]]
        if {$slack eq ""} { error "flat timing: no $side path at $corner" }
        if {$slack < 0} { lappend missed [format "%s %s at %s %.1f ps" $mode [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack] }
        puts $out [format "%-5s %-3s %s worst slack %8.1f ps" $mode $corner [expr {$side eq "max" ? "setup" : "hold "}] $slack]
    }
}

# DFE loop in each tile
foreach corner $corners {
    foreach tile $tiles {
        set pins [get_pins -quiet $tile/u_dfe_loop.last_level*/D]
        if {![llength $pins]} { error "flat timing: no loop registers in $tile" }
        set slack [worst [find_timing_paths -to $pins -path_delay max -scenes $corner -group_path_count 1 -sort_by_slack]]
        if {$slack eq ""} { error "flat timing: no setup path to the loop registers of $tile at $corner" }
        if {$slack < 0} { lappend missed [format "%s DFE loop of %s at %s %.1f ps" $mode $tile $corner $slack] }
        puts $out [format "%-5s %-3s %-8s DFE loop setup slack %8.1f ps" $mode $corner $tile $slack]
    }
}

# Paths across the tile boundary
set boundary_paths 5
set boundary [get_pins [lmap tile $tiles {string cat $tile /*}]]
foreach corner $corners {
    foreach side {max min} {
        set paths [find_timing_paths -through $boundary -path_delay $side -scenes $corner \
            -group_path_count $boundary_paths -sort_by_slack]
        if {![llength $paths]} { error "flat timing: no $side path across a tile boundary at $corner" }
        foreach path $paths {
            puts $out [format "%-5s %-3s %s %8.1f ps  %s -> %s" $mode $corner [expr {$side eq "max" ? "setup" : "hold "}] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $out
if {[llength $missed]} { error "flat timing: missed [join $missed {, }]" }
