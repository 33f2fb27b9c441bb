# rxdsp_tile global placement

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl
source flow/common/scan.tcl

global_placement -timing_driven -density $place_density

# Scan chains
# Each scan port gets a buffer, because sign-off wants one between every switching port and logic.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set chain 0
foreach order [scan_chain_order $flops $scan_chains $scan_row_height] {
    stitch_scan_chain $order scan_in\[$chain\] scan_out\[$chain\] $scan_port_buffer
    puts "scan chain $chain: [llength $order] flops"
    incr chain
}

write_db $::env(OUT_DB)
write_verilog [file rootname $::env(OUT_DB)].v
write_def [file rootname $::env(OUT_DB)].def
