# ASAP7 timing views

set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

proc read_kit_corner {platform corner args} {
    foreach vt {R L SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$args [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    read_liberty {*}$args $platform/lib/NLDM/fakeram7_64x256.lib
}

if {[info exists corners] && [llength $corners] > 1} {
    define_corners {*}$corners
    foreach each $corners {
        read_kit_corner $platform $each -corner $each
    }
} else {
    read_kit_corner $platform $corner
}

# Cells kept out of repair
# The HB delay cells are barred too, because repair would use them as buffers. Hold repair frees them.
set hold_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*}
