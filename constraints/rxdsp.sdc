# rxdsp timing constraints (ps, fF)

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

# Clocks
source constraints/grade.tcl
if {$mode eq "shift"} {
    set clk_period 10000
    set hclk_period 10000
} else {
    set clk_period $clk_period_func
    set hclk_period 4000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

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

source /opt/signoff/sdc.tcl

# Port budget reference
# Flat timing names its reference register, because the tiles' registers would move the mean.
proc port_reference {clock} {
    if {[info exists ::port_reference($clock)]} {
        return [list -clock $clock -reference_pin $::port_reference($clock)]
    }
    return [at_mean_arrival $clock]
}

# ADC interface
set adc_outside [expr {int(ceil(0.65 * $clk_period_func))}]
set_input_delay {*}[port_reference clk] -max $adc_outside [get_ports {adc_data* adc_valid}]
set_input_delay {*}[port_reference clk] -min 0 [get_ports {adc_data* adc_valid}]
set_output_delay {*}[port_reference clk] -max $adc_outside [get_ports adc_phase*]
set_output_delay {*}[port_reference clk] -min 0 [get_ports adc_phase*]

# Host stream
set host_outside [expr {5 * int(ceil(0.45 * $clk_period_func / 5.0))}]
set_output_delay {*}[port_reference clk] -max $host_outside [get_ports {fec_data* fec_valid}]
set_output_delay {*}[port_reference clk] -min 0 [get_ports {fec_data* fec_valid}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_burst* ahb_prot* ahb_wdata* ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata* ahb_resp}]
set_input_delay {*}[port_reference hclk] -max 2000 $ahb_inputs
set_input_delay {*}[port_reference hclk] -min 0 $ahb_inputs
set_output_delay {*}[port_reference hclk] -max 2000 $ahb_outputs
set_output_delay {*}[port_reference hclk] -min 0 $ahb_outputs

# Scan ports
# Chain 35 holds the top's fabric flops and is timed on hclk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan [expr {0.1 * $clk_period}]
set hclk_scan [expr {0.1 * $hclk_period}]
set_input_delay {*}[port_reference clk] -max $clk_scan [get_ports $clk_scan_in]
set_input_delay {*}[port_reference clk] -min 0 [get_ports $clk_scan_in]
set_output_delay {*}[port_reference clk] -max $clk_scan [get_ports $clk_scan_out]
set_output_delay {*}[port_reference clk] -min 0 [get_ports $clk_scan_out]
set_input_delay {*}[port_reference hclk] -max $hclk_scan [get_ports {scan_in[35]}]
set_input_delay {*}[port_reference hclk] -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}[port_reference hclk] -max $hclk_scan [get_ports {scan_out[35]}]
set_output_delay {*}[port_reference hclk] -min 0 [get_ports {scan_out[35]}]

# Resets
# The resets are asynchronous. In func mode they are bounded to the first synchronizer stage only,
# because the test-mode bypass to every reset flop is used in shift mode alone.
if {$mode eq "shift"} {
    set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n hresetn}]
} else {
    set_max_delay -ignore_clock_latency $clk_period_func -from [get_ports {rst_n hresetn}] \
        -to [get_pins {u_reset_sync_*.stage1*/D}]
}
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Clock domain crossings
# The handshakes carry held data, so a bound of one compute period replaces the timing of these
# asynchronous paths and hold is not checked.
set_max_delay -ignore_clock_latency $clk_period_func -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $clk_period_func -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
