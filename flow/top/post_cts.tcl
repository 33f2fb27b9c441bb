# rxdsp hold repair at both corners and setup repair on the built clock trees

source $::env(FLOW_SETTINGS)
source flow/top/corners.tcl
read_db $::env(IN_DB)

# Port budgets count from the mean arrival at the registers once the tree stands.
set ::clock_tree_built 1
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
source flow/top/reports.tcl

# Options that the place-and-route tool needs beyond OpenROAD's, from its make include
set repair_design_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
    set repair_design_options $::env(REPAIR_DESIGN_OPTIONS)
}

estimate_parasitics -placement

# Test controls
# Case analysis holds test_mode and scan_en, so their nets show no slew to repair. It comes off
# for the electrical repair, which then builds their buffer trees like any other.
# A fanout bound in this session alone splits the wide scan enable nets, whose slews the routes
# put over the limit where repair on estimates saw them pass.
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_design_options
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Test control trees
# Branches of the scan enable tree that run along the north strip met the slew limit on
# estimates and missed it by 90 ps once routed. Every buffer of both trees is at least a
# BUFx6f, and the trees then stay as they are.
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            if {![$inst isDoNotTouch] && [regexp {^BUFx[234]_} [[$inst getMaster] getName]]} {
                $inst swapMaster [[ord::get_db] findMaster $test_tree_buffer]
            }
            $inst setDoNotTouch 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
    }
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

report_stage $::env(REPORTS) post_cts $corners
write_db $::env(OUT_DB)
