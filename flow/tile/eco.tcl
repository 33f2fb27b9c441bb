# rxdsp_tile ECO edits

# Vt recovery on extracted wires
if {[info exists eco_vt_recovery_margin]} {
    source flow/common/vt_recovery.tcl
    set boundary [boundary_cells]
    recover_vt SL L $eco_vt_recovery_margin $boundary
    recover_vt L R $eco_vt_recovery_margin $boundary
}
