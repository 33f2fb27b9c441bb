# Deliberately wrong tile settings: the layout check must fail on them.

source flow/tile/settings.tcl
set utilization 0.70
set aspect_ratio 1.0
set signal_layers M2-M7
if {[info exists row_utilization]} { set row_utilization 0.75 }
