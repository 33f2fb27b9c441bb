# Tile-to-top nets
# Kept from hold repair before the ECO, because earlier wire models put the read-back leaves late.
proc tile_to_top_nets {tile_rows} {
    set outputs [get_pins -quiet [lmap tile [concat {*}$tile_rows] { string cat $tile /* }] -filter "direction == output"]
    get_nets -quiet -of_objects [get_fanout -from $outputs]
}
