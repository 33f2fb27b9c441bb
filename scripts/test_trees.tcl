# Test control tree slews by level

source scripts/load_routed.tcl
if {$level ne "rxdsp"} { error "analysis: the test trees are the top's" }
set block [ord::get_db_block]
set out_name $analysis/test_trees_$corner.txt
unset_case_analysis [get_ports {scan_en test_mode}]

# Walk a tree by level
proc walk_tree {port} {
    upvar #0 block block
    set levels {}
    set nets [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net depth
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        set worst 0.0
        set worst_pin ""
        foreach iterm $loads {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            set inst [$iterm getInst]
            if {[string match ${port}_* [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [list [$output getNet] [expr {$depth + 1}]] }
                }
            }
        }
        set wire [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / 1000.0}]
        if {![dict exists $levels $depth]} {
            dict set levels $depth [list 0 0 0.0 0.0 ""]
        }
        lassign [dict get $levels $depth] count fanout longest slew where
        incr count
        set fanout [expr {max($fanout, [llength $loads])}]
        set longest [expr {max($longest, $wire)}]
        if {$worst > $slew} {
            set slew $worst
            set where $worst_pin
        }
        dict set levels $depth [list $count $fanout $longest $slew $where]
    }
    return $levels
}

set out [open $out_name w]
puts $out "rxdsp at $corner: slew at the loads of each level of the test control trees (ps, um; limit 320 ps)"
puts $out ""
puts $out [format "%-9s %5s %5s %7s %8s %7s  %s" tree level nets fanout "wire" slew "worst load"]
foreach port {scan_en test_mode} {
    set levels [walk_tree $port]
    if {[dict size $levels] < 2} { error "analysis: $port has no tree of its own" }
    dict for {depth values} $levels {
        lassign $values count fanout longest slew where
        puts $out [format "%-9s %5d %5d %7d %8.1f %7.1f  %s" $port $depth $count $fanout $longest $slew $where]
    }
}
close $out
puts "test trees: $out_name"
