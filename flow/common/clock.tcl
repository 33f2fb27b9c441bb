# Macro clock pins around the clock tree

# Detach macro clock pins
proc detach_macro_clocks {macros pin} {
    set detached {}
    foreach inst $macros {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $iterm disconnect
        lappend detached [list $inst $net]
    }
    return $detached
}

# Leaf buffers of a tree
proc tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$master isCore] || ![string match BUF* [$master getName]]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [set below [$out getNet]] eq "NULL"} continue
                lappend nets $below
                foreach load [$below getITerms] {
                    if {[[$load getMTerm] getName] eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
                        lappend leaves $inst
                        break
                    }
                }
            }
        }
    }
    return [lsort -unique $leaves]
}

# Attach macro clock pins
proc attach_macro_clocks {detached pin buffer {levels 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    foreach pair $detached {
        lassign $pair inst net
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        foreach leaf [tree_leaves $net] {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        if {$nearest eq ""} { error "no leaf of the tree of [$net getName] for [$inst getName]/$pin" }
        foreach term [$nearest getITerms] {
            if {[$term isInputSignal]} { set feed [$term getNet] }
        }
        # Further up the tree, so the macro is clocked early
        for {set level 0} {$level < $levels} {incr level} {
            set up ""
            foreach term [$feed getITerms] {
                set driver [$term getInst]
                if {[$term isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
                    foreach input [$driver getITerms] {
                        if {[$input isInputSignal]} { set up [$input getNet] }
                    }
                }
            }
            if {$up eq ""} break
            set feed $up
        }
        set name [string map {. _ / _} [$inst getName]]_clock
        set driver [odb::dbInst_create $block $master ${name}_buffer]
        set out [odb::dbNet_create $block $name]
        $out setSigType CLOCK
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} { $term connect $feed }
            if {[$term isOutputSignal]} { $term connect $out }
        }
        $iterm connect $out
        $driver setLocation [expr {round($x)}] [expr {round($y)}]
        $driver setPlacementStatus PLACED
        puts [format "%s/%s hung on %s beside %s" [$inst getName] $pin [$feed getName] [$nearest getName]]
    }
}
