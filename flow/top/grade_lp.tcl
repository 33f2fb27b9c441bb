# rxdsp_lp layout settings, beside those of rxdsp

# Clock tree
# The register tree keeps the released cells. With the lp tile's smaller cells the top's mean
# arrival at FF moved 8.1 ps late, past the 5 ps a chip planned for release 1.5 allows.

# Vt recovery after hold repair
set vt_recovery_margin 25

# ECO hold guard
set hold_guard measured
set hold_guard_setup 10

# Power recovery
# Electrical repair keeps the released slew margins. Repairing to 80% of the slew limits instead
# of 55% cost more cells and more power for setup than it saved.
set route_power_margin 25
set eco_vt_recovery_margin 5
set vt_swaps_keep_wires 1

# Input setup room
# A consumer of the delivered views reads adc_data setup up to 4.8 ps short at SS without the
# common-path credit, so the ECO swaps the hold padding of inputs to SLVT until they have 20 ps
# of setup, as the 1.125 GHz grade does.
set port_setup_room 20

# Register tree
# The 1.9 netlist gave the register tree one level more (path depth 11 to 14, latency up to
# 411 ps against 387), 36 ps past the published clk arrival at SS before the aim, and the late
# top registers took 866 hold cells on paths from the tiles. Tree cells up to 80 um apart take
# out part of that level.
set tree_buffer_distance 80

# Clock arrival aim
# The trim can only remove the part of the error shaped like a Vt change, so the aim weighs the
# rest most (aim_objective residual).
set clock_aim_table constraints/clock_arrivals.txt
set aim_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set aim_vts {L R}
set aim_tolerance 1.0
set aim_objective residual
set aim_error_weight 0.25
set aim_root_cells 2
set aim_hclk_levels 3
set aim_hclk_sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set aim_hclk_vts {L SL}
# Clock arrival trim
set trim_vts {R L SL}
set trim_tolerance 1.0
set trim_slack_floor 4
set trim_register_levels 2
set trim_hclk_levels 2

# Preroute check
set preroute_check 1

# Slew guard
# Recovery stops at 80% of the 320 ps sign-off limit. The ECO sizes drivers up for its few slew
# misses, because its full electrical repair buffers thousands of nets into the tiles.
set vt_recovery_max_slew 256
set eco_electrical_by_size 1
