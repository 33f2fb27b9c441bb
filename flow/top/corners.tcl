# Kit and tile timing views at SS and FF, for setup and hold in one session

set corners {SS FF}
source flow/common/kit.tcl
foreach corner $corners {
    read_liberty -corner $corner $::env(VIEWS)/rxdsp_tile_$corner.lib
}
