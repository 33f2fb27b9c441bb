# rxdsp ECO edits of the hold pass at FF alone: the hold floor of the first pass, no other edit

# Sign-off times each corner in a run of its own, so the port budgets count from the register that
# is nearest the mean clock arrival at FF alone; with SS and FF in one session the first pass
# counts from the register nearest the mean at both.
set eco_hold_floor 5

# A grade may give its output ports a higher floor (output_hold_floor in its settings).
if {[info exists output_hold_floor]} {
    set eco_output_hold_floor $output_hold_floor
}
