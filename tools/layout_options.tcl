# Options that the place-and-route tool takes beyond OpenROAD's, for the layout scripts.
# The values come from the stage's settings.

# Skew and sink slew bounds of the clock tree
proc clock_tree_options {} {
    list -max_skew $::clock_max_skew -max_sink_slew $::clock_max_sink_slew
}
