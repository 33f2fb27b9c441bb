# rxdsp layout settings

# Floorplan
set aspect_ratio 2.0
set core_margin 1.08
set site asap7sc7p5t
set south_strip 30.0
set north_strip 24.0
set channel 12.0
set tile_master rxdsp_tile
set tile_rows {{u_tile0 u_tile1 u_tile2 u_tile3} {u_tile4 u_tile5 u_tile6 u_tile7}}
set tile_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_centre_pins {clk rst_n}
set south_pins {adc_*}
set north_pins {fec_*}
set west_pins {hclk hresetn ahb_*}
set east_pins {scan_en test_mode scan_in* scan_out*}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set rail_width 0.018
set rail_pitch 0.54
# M7 pitch fits the tile step, with VDD over each tile's centre
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 5.49
set m7_offset 3.52
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 10.8
set m8_offset 4.0
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch 21.6
set m9_offset 4.0

# Placement
set place_density 0.60
set slew_margin 45
set cap_margin 20
set row_channel_density 15
set trunk_window 4.32
set feed_buffer BUFx6f_ASAP7_75t_R
set feed_drop 1.08
set scan_enable scan_en
set scan_skip {u_reset_sync_* *u_sync_*}
set scan_chains 4
set scan_first_chain 32
set scan_clocks {clk 3 hclk 1}
set scan_row_height 2.16
set scan_port_buffer BUFx2_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_R

# Test control trees
set test_leaf_cell BUFx6f_ASAP7_75t_R
set test_branch_cell BUFx12f_ASAP7_75t_R
set test_leaf_fanout 24
set test_leaf_span 40.0
set test_branch_fanout 4
set test_repeat_step 60.0

# Clock tree
set clock_port clk
set clock_wire_layer M5
set tile_pairs {{0 1} {2 3}}
set trunk_root_cell BUFx24_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_root_y 3.0
set trunk_feed_rise 8.0
set trunk_leaf_drop 2.16
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_max_skew 20
set balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set balance_steps 24
set balance_tolerance 3.0

# Repair after the tree
set setup_margin 25
set max_fanout 24
set test_tree_buffer BUFx6f_ASAP7_75t_R
# Hold repair before the ECO aims at 0 and leaves the tile-to-top paths to the ECO.
set hold_margin 0

# Global route
set route_adjustment 0.25

# Detailed route
set route_iterations 64
set route_time_limit 3000
set routed_repair_rounds 2
set routed_setup_margin 10

# Output hold floor
# A consumer has no common-path credit with the budgets' reference register, so the delivered
# views read output hold up to 26.4 ps below the top's own timing at FF. The ECO therefore pads
# output ports below 30 ps.
set output_hold_floor 30

# Tile coefficient pins
# Flat timing of the 1.0625 GHz top read 16.9 ps on coef_ffe[70] of u_tile0 against the tiles'
# 20 ps input hold budget at FF, where the top's own timing read 22.3 ps. That top's ECO pads
# the tiles' coefficient pins below 30 ps of hold at FF.
if {[info exists ::env(RXDSP_GRADE)] && $::env(RXDSP_GRADE) eq ""} {
    set tile_hold_floor 30
    set tile_hold_pins {u_tile*/coef_ffe* u_tile*/coef_dfe*}
}

# Released pin places (scripts/pin_table.py)
set pin_table constraints/pins_1062.txt

# Fill
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# Speed grade
if {[info exists ::env(RXDSP_GRADE)] && $::env(RXDSP_GRADE) ne ""} {
    source flow/top/grade_$::env(RXDSP_GRADE).tcl
}
