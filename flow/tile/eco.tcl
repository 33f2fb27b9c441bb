# rxdsp_tile edits ahead of the ECO's repair (flow/eco.tcl)

# Vt recovery on the extracted wires
# A level may set eco_vt_recovery_margin: cells off the clock tree and off the paths through the
# tile's pins move to a slower Vt where every path through them keeps that much setup slack on
# sign-off's extraction. The footprint stays, so no wire changes.
if {[info exists eco_vt_recovery_margin]} {
    source flow/common/vt_recovery.tcl
    set boundary [boundary_cells]
    recover_vt SL L $eco_vt_recovery_margin $boundary
    recover_vt L R $eco_vt_recovery_margin $boundary
}
