# Views at SS alone
# One corner, as in sign-off, so the port budgets' reference register matches sign-off's.

set corners {SS}
set ::env(CORNER) SS
source flow/common/kit.tcl
read_liberty $::env(VIEWS)/rxdsp_tile_SS.lib
