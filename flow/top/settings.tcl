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
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 10.8
set m7_offset 2.0
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 21.6
set m8_offset 4.0
set m9_width 1.6
set m9_spacing 1.0
set m9_pitch 21.6
set m9_offset 4.0

# Placement
set place_density 0.60
set scan_enable scan_en
set scan_skip {u_reset_sync_* *u_sync_*}
set scan_chains 4
set scan_first_chain 32
set scan_clocks {clk 3 hclk 1}
set scan_row_height 2.16
