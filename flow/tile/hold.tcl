# rxdsp_tile hold and setup repair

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
# SLVT scan flops break hold at FF on short scan links, so they go back to scan_flop_vt where
# setup allows.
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
# The SRAMs ask 50 ps of hold at every corner, so the HB delay cells are freed for this step alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement

# Setup again at SS
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Vt recovery
# Paths through the tile's pins are left alone, because flat timing has up to 172 ps less slack
# on them than the tile alone.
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
