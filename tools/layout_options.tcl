# Layout options beyond OpenROAD's

# Clock tree bounds
proc clock_tree_options {} {
    list -max_skew $::clock_max_skew -max_sink_slew $::clock_max_sink_slew
}
