# Clock paths of a top, stage by stage

set estimated [expr {$::env(SPEF) eq "placement"}]
foreach name [expr {$estimated ? {IN_DB TILE_LIB} : {IN_DB SPEF TILE_LIB}}] {
    if {![file isfile $::env($name)]} { error "clock paths: $::env($name) is missing" }
}
source flow/common/kit.tcl
read_liberty $::env(TILE_LIB)
read_db $::env(IN_DB)
proc read_wires {} {
    if {$::estimated} {
        estimate_parasitics -placement
    } else {
        read_spef $::env(SPEF)
    }
}
if {$estimated} {
    source $::env(FLOW_SETTINGS)
    source flow/common/parasitics.tcl
}
read_wires
set ::clock_tree_built 1
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
read_wires

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mean rising arrivals
set arrivals {}
proc arrival {pin clock} {
    upvar #0 arrivals arrivals
    if {[dict exists $arrivals $pin]} { return [dict get $arrivals $pin] }
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) \[rf\] (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock paths: no arrival of $clock at $pin"
    }
    set value [expr {($early + $late) / 2.0}]
    dict set arrivals $pin $value
    return $value
}

# Routed net length
set lengths {}
proc wire_length {net} {
    upvar #0 lengths lengths dbu dbu
    set name [$net getName]
    if {[dict exists $lengths $name]} { return [dict get $lengths $name] }
    set wire [$net getWire]
    set length 0.0
    if {$wire ne "NULL"} { set length [expr {[$wire getLength] / double($dbu)}] }
    dict set lengths $name $length
    return $length
}

set out [open $::env(OUT) w]
puts $out "# clock paths at $::env(CORNER) of $::env(IN_DB), wires from $::env(SPEF), written by scripts/clock_paths.tcl"
puts $out "clock\tregister\tlevel\tcell\tmaster\tinput\toutput\tnext\tnet\twire_um"
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend tiles [$inst getName] }
}
set counts {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_property $cell liberty_cell] name]
    if {[string match ICG* $master] || [get_full_name $cell] in $tiles} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} { error "clock paths: no pin [get_full_name $pin] in the database" }
    # Trace back to the port
    set stages {}
    set sink $iterm
    set port ""
    while {1} {
        set net [$sink getNet]
        if {$net eq "NULL"} { error "clock paths: [get_full_name $pin] hangs on no net" }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { error "clock paths: net [$net getName] has no driver" }
        set inst [$driver getInst]
        # Clock input pin
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input ne "NULL" && [$input getNet] eq "NULL"} { set input "NULL" }
        if {$input eq "NULL"} { set input "" }
        if {$input eq ""} { error "clock paths: no clock input on [$inst getName]" }
        set stages [linsert $stages 0 [list $inst $input $driver $net $sink]]
        set sink $input
        if {[llength $stages] > 40} { error "clock paths: no port within 40 stages of [get_full_name $pin]" }
    }
    if {$port ni {clk hclk}} continue
    if {[catch {arrival [get_full_name $pin] $port}]} continue
    dict incr counts $port
    set level 0
    set register [get_full_name $cell]
    # Port wire
    if {[llength $stages]} {
        set first [lindex $stages 0 1]
        set first_name [[$first getInst] getName]/[[$first getMTerm] getName]
    } else {
        set first_name [get_full_name $pin]
    }
    puts $out [join [list $port $register 0 port - 0.0 0.0 [arrival $first_name $port] $port \
        [wire_length [[$block findBTerm $port] getNet]]] \t]
    foreach stage $stages {
        lassign $stage inst input driver net sink
        incr level
        set name [$inst getName]
        set in_pin $name/[[$input getMTerm] getName]
        set out_pin $name/[[$driver getMTerm] getName]
        set next_pin [[$sink getInst] getName]/[[$sink getMTerm] getName]
        puts $out [join [list $port $register $level $name [[$inst getMaster] getName] \
            [format %.3f [arrival $in_pin $port]] [format %.3f [arrival $out_pin $port]] \
            [format %.3f [arrival $next_pin $port]] [$net getName] [format %.2f [wire_length $net]]] \t]
    }
}
close $out
dict for {clock count} $counts {
    puts "clock paths: $count registers of $clock"
}
if {![dict exists $counts clk] || ![dict exists $counts hclk]} { error "clock paths: a clock reached no register" }
