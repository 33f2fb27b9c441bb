# Tile port slack, alone and inside the top

proc needed {path} {
    if {![file isfile $path]} { error "tile input budget: $path is missing" }
    return $path
}

set role $::env(ROLE)
set out_file $::env(OUT)

if {$role eq "tile"} {
    source flow/common/kit.tcl
    read_db [needed $::env(IN_DB)]
    read_spef [needed $::env(SPEF)]
    set ::clock_tree_built 1
    read_sdc constraints/rxdsp_tile.sdc
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)

    # Maximum budgets in use
    if {$::env(CORNER) eq "SS"} {
        set out [open $::env(OUT_SETUP) w]
        set count 0
        foreach direction {input output} option {-from -to} {
            foreach port [get_ports -filter "direction == $direction"] {
                set paths [find_timing_paths $option $port -path_delay max -group_path_count 1]
                if {![llength $paths]} continue
                puts $out [format "%s %.2f %s" [get_full_name $port] [get_property [lindex $paths 0] slack] $direction]
                incr count
            }
        }
        close $out
        if {!$count} { error "tile input budget: no port of the tile is timed for setup" }
        puts "tile input budget: $count ports of the tile alone timed for setup at SS in $::env(SIGNOFF_MODE)"
    }

    # Minimum input delays at 0
    set inputs [get_ports -filter "direction == input"]
    set timed {}
    foreach port $inputs {
        if {[llength [find_timing_paths -from $port -path_delay min -group_path_count 1]]} { lappend timed $port }
    }
    set_input_delay {*}[at_mean_arrival clk] -min 0 $timed
    set out [open $out_file w]
    set count 0
    foreach port [get_ports -filter "direction == input"] {
        set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
        if {![llength $paths]} continue
        puts $out [format "%s %.2f" [get_full_name $port] [get_property [lindex $paths 0] slack]]
        incr count
    }
    close $out
    if {!$count} { error "tile input budget: no input of the tile is timed" }
    puts "tile input budget: $count inputs of the tile alone at $::env(CORNER) in $::env(SIGNOFF_MODE)"
} elseif {$role eq "flat"} {
    source scripts/flat_load.tcl
    set ports {}
    set in [open [needed $::env(PORTS)]]
    foreach line [split [string trim [read $in]] \n] { lappend ports [lindex $line 0] }
    close $in
    set out [open $out_file w]
    foreach corner $corners {
        foreach tile $tiles {
            foreach port $ports {
                set pin [get_pins -quiet $tile/$port]
                if {![llength $pin]} { error "tile input budget: $tile has no pin $port" }
                set paths [find_timing_paths -through $pin -path_delay min -scenes $corner -group_path_count 1]
                set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
                puts $out "$corner $tile $port $slack"
            }
        }
    }
    close $out
    puts "tile input budget: [llength $ports] pins of [llength $tiles] tiles in the flat design in $mode"

    # Setup through every pin at SS
    set ports {}
    set in [open [needed $::env(PORTS_SETUP)]]
    foreach line [split [string trim [read $in]] \n] { lappend ports [lindex $line 0] }
    close $in
    set out [open $::env(OUT_SETUP) w]
    foreach tile $tiles {
        foreach port $ports {
            set pin [get_pins -quiet $tile/$port]
            if {![llength $pin]} { error "tile input budget: $tile has no pin $port" }
            set paths [find_timing_paths -through $pin -path_delay max -scenes SS -group_path_count 1]
            set slack [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "none"}]
            puts $out "SS $tile $port $slack"
        }
    }
    close $out
    puts "tile input budget: [llength $ports] pins of [llength $tiles] tiles timed for setup at SS in $mode"
} else {
    error "tile input budget: ROLE must be tile or flat, not $role"
}
