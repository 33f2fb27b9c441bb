# rxdsp_tile layout settings

# Floorplan
set utilization 0.60
set aspect_ratio 1.2
set core_margin 1.08
set site asap7sc7p5t
set input_sram u_input.u_sram.*
set output_sram u_output.u_sram.*
set macro_halo 2.16
set east_corner_below 96.0
set hold_cell HB2xp67_ASAP7_75t_R
set hold_cells_per_pin 2
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_port clk
set port_buffer BUFx2_ASAP7_75t_R
set north_pins {rd_en rd_addr* rd_data* seg_done done_half}
set south_pins {rst scan_en test_mode scan_in* scan_out* wr_* seg_start seg_half coef_* corr_*}

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset 1.5

# Placement
set place_density 0.68
set scan_enable scan_en
set scan_skip {}
set scan_chains 4
set scan_row_height 2.16
set scan_port_buffer BUFx2_ASAP7_75t_R

# Clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_macro_buffer BUFx12f_ASAP7_75t_L
# The SRAM clocks tap the tree two levels up, so they arrive early against their 50 ps hold.
set clock_macro_levels 2
set clock_cluster_size 24
set clock_max_skew 20
set clock_max_sink_slew 50

# Hold
set hold_margin 12

# Global route
set route_adjustment 0.25
set route_least_slack -20

# Detailed route and fill
set route_iterations 64
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Speed grade
if {[info exists ::env(RXDSP_GRADE)] && $::env(RXDSP_GRADE) ne ""} {
    source flow/tile/grade_$::env(RXDSP_GRADE).tcl
}
