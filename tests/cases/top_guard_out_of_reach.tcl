# A top's settings (the grade's) with a setup guard that no endpoint can keep: the ECO's count must
# fail on every endpoint behind one of its delay cells.

source flow/top/settings.tcl
set hold_guard_setup 1000
