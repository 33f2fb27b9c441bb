# Kit and tile timing views at SS alone, as sign-off loads one corner a run: the port budgets'
# reference register (at_mean_arrival) is then the one that sign-off picks at SS

set corners {SS}
set ::env(CORNER) SS
source flow/common/kit.tcl
read_liberty $::env(VIEWS)/rxdsp_tile_SS.lib
