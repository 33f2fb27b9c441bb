# A compact tile on an outline that breaks the derivative's rule: the released outline of 2,184
# sites by 364 rows, whose standard-cell rows the frozen netlist fills to about 47%, not 65%. The
# floorplan check must fail on it.

source flow/tile/settings.tcl
source flow/tile/grade_compact.tcl
set core_sites 2184
set core_rows 364
