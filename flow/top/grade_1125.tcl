# rxdsp_1125 layout settings, beside those of rxdsp

# Released pin places, those of releases 1.3 and 1.5
set pin_table constraints/pins_1125.txt

# FF hold pass
# Repairs below 2 ps only, because repairing to 5 ps again stacks a second delay cell on paths
# that the first pass left at 4.9 ps.
set fast_hold_floor 2

# Hold fixes near setup limit
# The 56 ps delay cell broke setup on adc_data inputs. Endpoints with less than 70 ps of setup
# keep hold slack from 3 ps up, and below that take a faster buffer.
set hold_setup_room 70
set hold_keep 3

# Power grid
# The M8 and M9 straps carry no signals and hold most of the drop, so they are widened.
set m8_width 2.0
set m9_width 4.0

# Input setup room
# The adc_data inputs are the tightest setup paths at SS but keep ample hold at FF, so the ECO
# swaps their hold padding to SLVT until they have 20 ps of setup.
set port_setup_room 20
