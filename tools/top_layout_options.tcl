# Commands and options of the place-and-route tool beyond OpenROAD's, for the top's layout
# scripts. The values come from the stage's settings.

# Skew bound of the register trees
proc register_tree_options {} {
    list -max_skew $::tree_max_skew
}

# A change that can be taken back whole, wires and parasitics too
proc try_change {} {
    begin_trial
}
proc keep_change {} {
    end_trial -keep
}
proc undo_change {} {
    end_trial -undo
}

# Setup and hold repair on extracted wires, routing each round again; then the violations
# that the router's checker finds are written to the report and counted.
proc repair_on_extracted_wires {rules report} {
    repair_routed_timing -rounds $::routed_repair_rounds -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [list -droute_time_limit $::route_time_limit]
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}
