# ECO counts after the hold pass
set eco_hold_floor 0
