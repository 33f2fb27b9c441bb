# rxdsp_tile_compact layout settings, beside those of rxdsp_tile

# Floorplan
# The rows, not the core, are sized for 65% utilization.
set row_utilization 0.65
set core_sites 1968
set core_rows 328

# ECO
set hold_guard measured
set hold_guard_setup 10

# Scan flops back to LVT
set scan_flop_vt L
set scan_flop_vt_setup 30
