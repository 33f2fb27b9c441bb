# rxdsp_tile timing constraints (ps, fF)

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set port_drivers 1
if {[info exists ::env(PORT_DRIVERS)]} {
    set port_drivers $::env(PORT_DRIVERS)
}

# Compute clock
source constraints/grade.tcl
if {$mode eq "shift"} {
    set period 10000
} else {
    set period $clk_period_func
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
if {$mode eq "shift"} {
    # Shift opens every clock gate
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port electrical
set_load 5 [all_outputs]
if {$port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets
# Tile ports are registered beside their pins, so the top takes 60% of the period.
source /opt/signoff/sdc.tcl
set outside [expr {0.6 * $period}]
set data_inputs [get_ports {rst wr_* seg_start seg_half coef_* rd_en rd_addr* corr_snap corr_sel* scan_in*}]
set data_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival clk] -max $outside $data_inputs
# Minimum input budgets
# These must not exceed what the top's layout guarantees at every tile pin (make tile-budget).
set functional_inputs [get_ports {rst wr_* seg_start seg_half coef_* rd_en rd_addr* corr_snap corr_sel*}]
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}[at_mean_arrival clk] -min $tile_min_functional $functional_inputs
set_input_delay {*}[at_mean_arrival clk] -min $tile_min_scan_in $scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max $outside $data_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $data_outputs
