# rxdsp_tile_compact layout settings, beside those of rxdsp_tile

# Floorplan
# The derivative's rule: the standard-cell rows (the core less the SRAMs and the rows cut around
# them) are sized for 65% starting utilization of the frozen netlist's cells, taps and hold
# reserve, at 1.2:1 (layout notes, The compact derivative). The outline derived by that rule is
# given in sites and rows, and the floorplan check holds it to the rule.
set row_utilization 0.65
set core_sites 1968
set core_rows 328

# ECO
set hold_guard measured
set hold_guard_setup 10

# Hold
# Scan flops that setup repair made SLVT go back to LVT where they keep 30 ps of setup, so that
# fewer scan links need hold buffers (flow/tile/hold.tcl).
set scan_flop_vt L
set scan_flop_vt_setup 30
