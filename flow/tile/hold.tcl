# rxdsp_tile hold repair at FF and setup at SS, both corners loaded

set corners {SS FF}
source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl

estimate_parasitics -placement
report_worst_slack -min -digits 1 > $::env(REPORTS)/hold_before.txt

# Scan flops back from SLVT
# A level may set scan_flop_vt. Setup repair at placement turns several hundred scan flops SLVT,
# and their fast clock-to-output breaks hold at FF on scan links within one clock branch (most of
# the 163 shift-link hold buffers of release 1.2's tile). Each goes back to that Vt where every
# path into and out of it keeps scan_flop_vt_setup of setup slack.
if {[info exists scan_flop_vt]} {
    set block [ord::get_db_block]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set fast [$inst getMaster]
        if {![regexp {^(SDFH\w+)_ASAP7_75t_SL$} [$fast getName] -> base]} continue
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$scan_flop_vt]
        set name [$inst getName]
        set paths [concat [find_timing_paths -from [get_pins $name/CLK] -path_delay max] \
            [find_timing_paths -to [get_pins $name/D] -path_delay max]]
        set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        if {$worst < $scan_flop_vt_setup} {
            $inst swapMaster $fast
            incr kept
        } else {
            incr swapped
        }
    }
    puts "scan flops from SLVT to $scan_flop_vt: $swapped, kept SLVT: $kept"
}

# Hold repair
# The SRAM Liberty asks 50 ps of hold at every corner, so each SRAM input needs a delay cell at
# FF. The HB delay cells are freed for this step alone. The floorplan counted their area, and
# they go into the rows beside the SRAM pin edges.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement

# Setup again at SS
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Vt recovery
# A level may set vt_recovery_margin: cells off the clock tree move from SLVT to LVT and from LVT
# to RVT where every path through them keeps that much setup slack, and registers that setup
# repair sized up go back to SDFHx1. Paths through the tile's pins are left as they are: flat
# timing has up to 172 ps less slack on them than the tile alone (make tile-budget).
if {[info exists vt_recovery_margin]} {
    source flow/common/vt_recovery.tcl
    set boundary [boundary_cells]
    puts "Vt recovery leaves [dict size $boundary] cells on paths through the tile's pins"
    recover_vt SL L $vt_recovery_margin $boundary
    recover_vt L R $vt_recovery_margin $boundary
    recover_register_size $vt_recovery_margin $boundary $hold_margin
    detailed_placement
}

global_connect
check_placement

report_worst_slack -max -digits 1 > $::env(REPORTS)/hold_timing.txt
report_tns -digits 1 >> $::env(REPORTS)/hold_timing.txt
report_worst_slack -min -digits 1 >> $::env(REPORTS)/hold_timing.txt
report_tns -min -digits 1 >> $::env(REPORTS)/hold_timing.txt

write_db $::env(OUT_DB)
