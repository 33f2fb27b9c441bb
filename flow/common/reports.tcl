# Placed timing reports

# Worst paths, one line each
proc report_worst_paths {file count} {
    set out [open $file w]
    puts $out [format "%8s  %5s  %s" slack depth "start -> end"]
    foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
        set cells {}
        foreach point [get_property $path points] {
            lappend cells [get_full_name [get_cells -of_objects [get_property $point pin]]]
        }
        set depth [expr {[llength [lsort -unique $cells]] - 2}]
        puts $out [format "%8.1f  %5d  %s -> %s" [get_property $path slack] $depth \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $out
}

proc report_placed_timing {reports} {
    estimate_parasitics -placement
    report_design_area > $reports/place_area.txt
    report_worst_slack -max -digits 1 > $reports/place_timing.txt
    report_wns -digits 1 >> $reports/place_timing.txt
    report_tns -digits 1 >> $reports/place_timing.txt
    report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1 > $reports/place_setup.txt
    report_worst_paths $reports/place_worst.txt 20
    report_logic_depth_histogram > $reports/place_depth.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
}
