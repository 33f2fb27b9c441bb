# rxdsp ECO edits of the hold pass at FF alone: the hold floor of the first pass, no other edit

# Sign-off times each corner in a run of its own, so the port budgets count from the register that
# is nearest the mean clock arrival at FF alone; with SS and FF in one session the first pass
# counts from the register nearest the mean at both.
set eco_hold_floor 5

# A grade may give this pass a floor of its own (fast_hold_floor in its settings), and its output
# ports a higher one (output_hold_floor).
if {[info exists fast_hold_floor]} {
    set eco_hold_floor $fast_hold_floor
}
if {[info exists output_hold_floor]} {
    set eco_output_hold_floor $output_hold_floor
}
if {[info exists hold_setup_room]} {
    set eco_hold_setup_room $hold_setup_room
    set eco_hold_keep $hold_keep
}
