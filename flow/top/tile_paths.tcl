# The nets from the tiles' outputs to the top's registers that capture them. Repair on estimated or
# on the flow's own extracted wires pads these paths where sign-off's extraction needs little: both
# put the read-back registers' gated leaf nets later than sign-off does. The stages that repair
# hold keep them from it, and the ECO stage repairs their real misses on sign-off's extraction.
proc tile_to_top_nets {tile_rows} {
    set outputs [get_pins -quiet [lmap tile [concat {*}$tile_rows] { string cat $tile /* }] -filter "direction == output"]
    get_nets -quiet -of_objects [get_fanout -from $outputs]
}
