# rxdsp ECO counts after the hold pass: no edits, and a miss is any hold slack below 0
set eco_hold_floor 0
