# Views at FF alone
# One corner, as in sign-off, so the port budgets' reference register matches sign-off's.

set corners {FF}
set ::env(CORNER) FF
source flow/common/kit.tcl
read_liberty $::env(VIEWS)/rxdsp_tile_FF.lib
