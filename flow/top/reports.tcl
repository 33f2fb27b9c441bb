# Top stage reports

proc corner_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return "none" }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc corner_tns {corner side} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    format %.1f $total
}

proc report_stage {reports stage corners} {
    set out [open $reports/${stage}_timing.txt w]
    puts $out [format "%-6s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $corners {
        puts $out [format "%-6s %10s %12s %10s %12s" $corner [corner_slack $corner max] [corner_tns $corner max] \
            [corner_slack $corner min] [corner_tns $corner min]]
    }
    close $out
    report_design_area > $reports/${stage}_area.txt
    report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 10 -fields {fanout slew cap} -digits 1 > $reports/${stage}_hold.txt
    # Test controls free, as sign-off reads limits
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
