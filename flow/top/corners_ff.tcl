# Kit and tile timing views at FF alone, as sign-off loads one corner a run: the port budgets'
# reference register (at_mean_arrival) is then the one that sign-off picks at FF

set corners {FF}
set ::env(CORNER) FF
source flow/common/kit.tcl
read_liberty $::env(VIEWS)/rxdsp_tile_FF.lib
