# Scan chains by clock leaf
# Chains cut by location before the clock tree mix leaves, and hold repair then pads their shift
# paths, so the chains are stitched again leaf by leaf.

proc buffer_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "in" && [$iterm isInputSignal]} { return $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { return $iterm }
    }
    error "no $direction pin on [$inst getName]"
}

proc next_scan_input {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets each]
        foreach iterm [$each getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[buffer_pin $inst out] getNet]
            }
        }
    }
    return $found
}

proc trace_chain {scan_in} {
    global block
    set order {}
    set net [[$block findBTerm $scan_in] getNet]
    while {1} {
        set next [next_scan_input $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { error "$scan_in: [llength $next] scan inputs behind one net" }
        lappend order [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    return $order
}

proc leaf_order {order} {
    set middle [lrange $order 1 end-1]
    set leaves {}
    foreach inst $middle {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set result [list [lindex $order 0]]
    dict for {leaf members} $leaves {
        lappend result {*}$members
    }
    lappend result [lindex $order end]
    return $result
}

proc restitch_chain {old new} {
    set previous [[[lindex $old 0] findITerm SI] getNet]
    foreach inst $new {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $previous} {
            $si disconnect
            $si connect $previous
        }
        set previous [[$inst findITerm QN] getNet]
    }
}

proc leaf_breaks {order} {
    set breaks 0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr breaks }
    }
    return $breaks
}

proc remove_idle_buffers {} {
    global block
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set net [[buffer_pin $inst out] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Restitch chains by leaf
proc restitch_by_leaf {first count} {
    set lines {}
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        set old [trace_chain scan_in\[$chain\]]
        set new [leaf_order $old]
        if {[lsort $old] ne [lsort $new]} { error "chain $chain lost flops in the new order" }
        restitch_chain $old $new
        set check [trace_chain scan_in\[$chain\]]
        if {$check ne $new} { error "chain $chain does not trace in its new order" }
        lappend lines "scan chain $chain: [llength $new] flops, leaf changes [leaf_breaks $old] before and [leaf_breaks $new] after"
    }
    return $lines
}
