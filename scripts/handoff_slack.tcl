# Worst slacks, whole and at ports

proc worst_slack {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { return "none" }
    format %.4f [get_property [lindex $paths 0] slack]
}

# Worst path that neither starts at an input nor ends at an output
proc internal_slack {side} {
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        lappend ports [get_full_name $port]
    }
    foreach path [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {$start ni $ports && $end ni $ports} {
            return [format %.4f [get_property $path slack]]
        }
    }
    error "handoff slack: no internal path among the 2000 worst $side paths"
}

proc slack_figures {} {
    set figures {}
    foreach side {max min} name {setup hold} {
        set whole [worst_slack $side]
        set from [worst_slack $side -from [all_inputs -no_clocks]]
        set to [worst_slack $side -to [all_outputs]]
        set port [expr {$from eq "none" ? $to : ($to eq "none" ? $from : min($from, $to))}]
        lappend figures $name $whole port_$name $port internal_$name [internal_slack $side]
    }
    return $figures
}

proc write_slack {file mode corner label} {
    set out [open $file w]
    foreach {name value} [slack_figures] {
        puts $out "$mode $corner $label $name $value"
    }
    close $out
}
