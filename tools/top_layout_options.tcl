# Top layout commands beyond OpenROAD's

# Skew bound of the register trees
proc register_tree_options {} {
    set options [list -max_skew $::tree_max_skew]
    if {[info exists ::tree_cluster_size]} { lappend options -sink_clustering_size $::tree_cluster_size }
    if {[info exists ::tree_buffer_distance]} { lappend options -distance_between_buffers $::tree_buffer_distance }
    return $options
}

# Undoable change
proc try_change {} {
    begin_trial
}
proc keep_change {} {
    end_trial -keep
}
proc undo_change {} {
    end_trial -undo
}

# Repair on extracted wires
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
