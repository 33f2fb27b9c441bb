# Port arcs of a hardened level, block or view, at one corner and mode


proc needed {path} {
    if {![file isfile $path]} { error "view arcs: $path is missing" }
    return $path
}

set role $::env(ROLE)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out_file $::env(OUT)
set clocks_file $::env(CLOCKS)
set platform $::env(PLATFORM_DIR)

if {$role eq "block"} {
    set ::env(PORT_DRIVERS) 0
    source flow/common/kit.tcl
    if {[info exists ::env(TILE_LIB)]} {
        read_liberty [needed $::env(TILE_LIB)]
    }
    read_db [needed $::env(IN_DB)]
    read_spef [needed $::env(SPEF)]
    set ::clock_tree_built 1
    read_sdc [needed $::env(SDC)]
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)

    # Clock of each port budget
    set port_clock {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[llength [get_clocks -quiet *]] && [sta::is_clock_src [sta::get_port_pin $port]]} { continue }
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
            if {[llength $paths]} {
                set clock [get_property [lindex $paths 0] startpoint_clock]
                if {$clock ne ""} { dict set port_clock $name [list input [get_name $clock]] }
            }
        } elseif {$direction eq "output"} {
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
            if {[llength $paths]} {
                set clock [get_property [lindex $paths 0] endpoint_clock]
                if {$clock ne ""} { dict set port_clock $name [list output [get_name $clock]] }
            }
        }
    }
    if {![dict size $port_clock]} { error "view arcs: no port of $::env(LEVEL) is timed" }

    # Settings for the model session
    set out [open $clocks_file w]
    foreach clock [all_clocks] {
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        puts $out [list clock [get_name $clock] [get_property $clock period] $source]
    }
    foreach port [get_ports *] {
        set pin [sta::get_port_pin $port]
        set value [sta::pin_case_logic_value $pin]
        if {$value in {0 1}} { puts $out [list case [get_full_name $port] $value] }
    }
    dict for {name spec} $port_clock { puts $out [list port $name {*}$spec] }
    close $out
} elseif {$role eq "model"} {
    read_liberty [needed $::env(LIB)]
    set cell [get_lib_cells */$::env(CELL)]
    if {![llength $cell]} { error "view arcs: $::env(LIB) has no cell $::env(CELL)" }
    set names {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction in {input output}} { lappend names [list [get_name $pin] $direction] }
    }
    # Buses declared whole
    set buses {}
    foreach entry $names {
        lassign $entry name direction
        set base $name
        set index -1
        regexp {^(.+)\[([0-9]+)\]$} $name -> base index
        set top [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
        dict set buses $base [list $direction $top]
    }
    set netlist [file rootname $out_file]_wrapper.v
    set out [open $netlist w]
    puts $out "module view_wrapper ([join [dict keys $buses] {, }]);"
    dict for {base spec} $buses {
        lassign $spec direction top
        puts $out [expr {$top < 0 ? "  $direction $base;" : "  $direction \[$top:0\] $base;"}]
    }
    set connections [lmap base [dict keys $buses] { string cat "." $base "(" $base ")" }]
    puts $out "  $::env(CELL) u_view ([join $connections {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $netlist
    link_design view_wrapper

    set in [open [needed $clocks_file]]
    set entries [split [string trim [read $in]] \n]
    close $in
    set port_clock {}
    foreach entry $entries {
        switch [lindex $entry 0] {
            clock {
                lassign $entry - name period source
                create_clock -name $name -period $period [get_ports $source]
            }
            case {
                lassign $entry - name value
                set_case_analysis $value [get_ports $name]
            }
            port {
                lassign $entry - name direction clock
                dict set port_clock $name [list $direction $clock]
            }
        }
    }
    set_propagated_clock [all_clocks]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_load 5 [all_outputs]
} else {
    error "view arcs: ROLE must be block or model, not $role"
}

# Uncertainty cancels, so it is left out of both.
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
}

# Every timed port at the clock edge
dict for {name spec} $port_clock {
    lassign $spec direction clock
    set port [get_ports $name]
    if {![llength $port]} { error "view arcs: port $name is missing from the $role" }
    if {$direction eq "input"} {
        set_input_delay 0 -clock [get_clocks $clock] $port
    } else {
        set_output_delay 0 -clock [get_clocks $clock] $port
    }
}

proc port_slack {side direction port} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    if {![llength $paths]} { return none }
    format %.2f [get_property [lindex $paths 0] slack]
}

set out [open $out_file w]
puts $out "# port direction clock setup_slack hold_slack, $role at $corner in $mode (ps)"
dict for {name spec} $port_clock {
    lassign $spec direction clock
    set port [get_ports $name]
    puts $out [list $name $direction $clock [port_slack max $direction $port] [port_slack min $direction $port]]
}
close $out
puts "view arcs: [dict size $port_clock] ports of the $role at $corner in $mode written to $out_file"
