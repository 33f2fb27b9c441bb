# rxdsp_tile placement repair

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl
source flow/common/reports.tcl
source flow/common/ports.tcl

# Extra repair options
set repair_design_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
    set repair_design_options $::env(REPAIR_DESIGN_OPTIONS)
}

puts "input buffers: [buffer_bare_inputs $port_buffer $clock_port]"
# Input port nets are kept, because setup repair can remove a port's buffer and fail sign-off's
# port buffer check.
puts "input port nets kept: [keep_port_nets $clock_port]"
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup
detailed_placement
global_connect
check_placement

# Reports
report_placed_timing $::env(REPORTS)

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog [file rootname $::env(OUT_DB)].v
