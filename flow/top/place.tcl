# rxdsp placement repair

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_liberty $::env(VIEWS)/rxdsp_tile_$corner.lib
read_db $::env(IN_DB)
read_sdc constraints/rxdsp.sdc
source flow/common/parasitics.tcl
source flow/common/reports.tcl

# Extra repair options
set repair_design_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
    set repair_design_options $::env(REPAIR_DESIGN_OPTIONS)
}

estimate_parasitics -placement
# Port buffers
source flow/common/ports.tcl
puts "input buffers: [buffer_bare_inputs $port_buffer {clk hclk scan_en test_mode}]"

# Test controls
# Their trees are built after the clock tree, so repair leaves them alone until then.
foreach port {scan_en test_mode} {
    set_dont_touch [get_nets -of_objects [get_ports $port]]
}

# Input port buffers are kept, because later repairs removed a few of them.
foreach port [get_ports -quiet [all_inputs -no_clocks]] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set cell [$pin instance]
        if {[string match BUF* [get_property [get_property $cell liberty_cell] name]]} {
            set_dont_touch $cell
        }
    }
}

# Electrical repair
# Case analysis is lifted so the nets behind scan_en and test_mode are repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_options
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
detailed_placement
global_connect
check_placement

# Reports
report_placed_timing $::env(REPORTS)

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
