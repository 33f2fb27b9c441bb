# ECO hold pass at FF

# FF is timed alone as in sign-off, because the reference register differs from the one the
# two-corner pass uses.
set eco_hold_floor 5

# Grade floors
if {[info exists fast_hold_floor]} {
    set eco_hold_floor $fast_hold_floor
}
if {[info exists output_hold_floor]} {
    set eco_output_hold_floor $output_hold_floor
}
if {[info exists tile_hold_floor]} {
    set eco_tile_hold_floor $tile_hold_floor
    set eco_tile_hold_pins $tile_hold_pins
}
if {[info exists hold_setup_room]} {
    set eco_hold_setup_room $hold_setup_room
    set eco_hold_keep $hold_keep
}
