# rxdsp global placement of the top's own cells and scan stitching

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_liberty $::env(VIEWS)/rxdsp_tile_$corner.lib
read_db $::env(IN_DB)
read_sdc constraints/rxdsp.sdc
source flow/common/parasitics.tcl
source flow/common/scan.tcl

global_placement -timing_driven -density $place_density

# Scan chains
# No chain mixes clocks. The compute clock's flops take chains 32 to 34 and the fabric's chain 35,
# which the constraints time on hclk.
set block [ord::get_db_block]
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_source $inst] $inst
    }
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $scan_clocks]]} {
    error "scan flops on clocks [dict keys $domains], expected [dict keys $scan_clocks]"
}
set chain $scan_first_chain
dict for {clock count} $scan_clocks {
    foreach order [scan_chain_order [dict get $domains $clock] $count $scan_row_height] {
        stitch_scan_chain $order scan_in\[$chain\] scan_out\[$chain\]
        puts "scan chain $chain on $clock: [llength $order] flops"
        incr chain
    }
}

write_db $::env(OUT_DB)
