# Arrival table and register means

# Read the arrival table
proc arrival_table {path} {
    set file [open $path]
    set table {}
    foreach line [split [read $file] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {$line eq ""} continue
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
            close $file
            error "aim: line not understood in $path: $line"
        }
        dict set table [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
    close $file
    return $table
}

# Register mean error
proc aim_means {clock} {
    set means {}
    foreach corner {SS FF} {
        dict set means $corner [mean_clock_arrival $clock $corner]
    }
    return $means
}
proc aim_error {clock means} {
    global aim_targets
    tcl::mathfunc::max {*}[lmap corner {SS FF} {
        expr {abs([dict get $means $corner] - [dict get $aim_targets $clock $corner])}
    }]
}
proc aim_text {clock means} {
    global aim_targets
    join [lmap corner {SS FF} {
        format "%s %.1f (%+.1f)" $corner [dict get $means $corner] \
            [expr {[dict get $means $corner] - [dict get $aim_targets $clock $corner]}]
    }] ", "
}

# First tree levels
proc tree_head_cells {net levels} {
    set nets [list $net]
    set cells {}
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                lappend cells $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
    return $cells
}
proc hclk_head_cells {levels} {
    tree_head_cells [[[ord::get_db_block] findBTerm hclk] getNet] $levels
}
