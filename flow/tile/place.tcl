# rxdsp_tile electrical and setup repair, detailed placement and placed timing

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl
source flow/common/reports.tcl
source flow/common/ports.tcl

# Options that the place-and-route tool needs beyond OpenROAD's, from its make include
set repair_design_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
    set repair_design_options $::env(REPAIR_DESIGN_OPTIONS)
}

puts "input buffers: [buffer_bare_inputs $port_buffer $clock_port]"
# Setup repair may otherwise take a port's buffer out and leave the port on logic (seen on rd_en
# and corr_snap, which sign-off's port_buffers check then failed): the net from each input port to
# its buffers stays as it is. Repairs work behind the buffers.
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
