# rxdsp_1125 layout settings, beside those of rxdsp

# ECO
# The delivered views read the hold of the output ports up to 26.4 ps below the top's own timing
# at FF: a consumer has no common-path credit with the register that the budgets count from, and
# derates the views' clock-to-output arcs again. The ECO's hold pass at FF therefore pads output
# ports below 30 ps (fec_data read -0.9 ps in the consumer check with the floor of 5 ps).
set output_hold_floor 30
