# Scan chains and test control trees

source $::env(FLOW_SETTINGS)
source flow/top/corners.tcl
source flow/common/scan_leaves.tcl
read_db $::env(IN_DB)

# scan_en and test_mode are built as trees and kept from repair, because electrical repair
# grew them into deep buffer chains that missed slew once routed. They are built after the
# clock tree, which moves the clock gates.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep-outs
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round(2.0 * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set core [$block getCoreArea]

proc legal_point {x y} {
    global keepouts core
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    }
    set x [expr {max([$core xMin], min([$core xMax] - 1, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1, $y))}]
    return [list $x $y]
}

# Sinks
# The north tiles' feed buffers and the reset bypass inverters count as sinks, because their
# nets are already planned.
proc tree_sinks {root} {
    set nets [list $root]
    set sinks {}
    set buffers {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && ![string match *_feed [$inst getName]]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers]
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut by location
proc cut_by_location {items count span} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && $width + $height <= $span} {
        return [list $items]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    concat [cut_by_location [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [cut_by_location [lrange $sorted $half end] $count $span]
}

proc new_buffer {name master x y} {
    global block db
    lassign [legal_point $x $y] x y
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffer and repeaters
proc drive_loads {prefix master x y loads step} {
    global block dbu
    set driver [new_buffer $prefix $master $x $y]
    set net [odb::dbNet_create $block ${prefix}_net]
    [buffer_pin $driver out] connect $net
    lassign [$driver getLocation] x y
    set limit [expr {$step * $dbu}]
    set repeat 0
    foreach load $loads {
        lassign [iterm_point $load] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        set hops [expr {int(ceil($distance / $limit))}]
        set feed $net
        for {set hop 1} {$hop < $hops} {incr hop} {
            set fraction [expr {double($hop) / $hops}]
            set repeater [new_buffer ${prefix}_repeat$repeat $master \
                [expr {round($x + ($lx - $x) * $fraction)}] [expr {round($y + ($ly - $y) * $fraction)}]]
            [buffer_pin $repeater in] connect $feed
            set feed [odb::dbNet_create $block ${prefix}_repeat${repeat}_net]
            [buffer_pin $repeater out] connect $feed
            incr repeat
        }
        $load disconnect
        $load connect $feed
    }
    return $driver
}

proc build_test_tree {port} {
    global block dbu test_leaf_cell test_branch_cell test_leaf_fanout test_leaf_span \
        test_branch_fanout test_repeat_step
    set root [[$block findBTerm $port] getNet]
    lassign [tree_sinks $root] sinks buffers

    # Old buffers
    $root setDoNotTouch 0
    foreach inst $buffers {
        $inst setDoNotTouch 0
        [[buffer_pin $inst out] getNet] setDoNotTouch 0
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $buffers {
        set net [[buffer_pin $inst out] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && $net ne $root} { odb::dbNet_destroy $net }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }

    # Leaves and branch levels
    set items {}
    foreach iterm $sinks {
        lappend items [concat [iterm_point $iterm] [list $iterm]]
    }
    set count $test_leaf_fanout
    set span [expr {round($test_leaf_span * $dbu)}]
    set master $test_leaf_cell
    set level 0
    set report {}
    while {[llength $items] > 1} {
        set groups [cut_by_location $items $count $span]
        set next {}
        set index 0
        foreach group $groups {
            set x 0
            set y 0
            set loads {}
            foreach item $group {
                set x [expr {$x + [lindex $item 0]}]
                set y [expr {$y + [lindex $item 1]}]
                lappend loads [lindex $item 2]
            }
            set n [llength $group]
            set driver [drive_loads ${port}_tree${level}_$index $master \
                [expr {round($x / $n)}] [expr {round($y / $n)}] $loads $test_repeat_step]
            lappend next [concat [iterm_point [buffer_pin $driver in]] [list [buffer_pin $driver in]]]
            incr index
        }
        lappend report "level $level: [llength $items] loads in [llength $groups] groups"
        set items $next
        set count $test_branch_fanout
        set span [expr {$span * 2}]
        set master $test_branch_cell
        incr level
    }

    # Port buffer
    lassign [iterm_point [lindex $items 0 2]] x y
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set input [drive_loads ${port}_port $test_branch_cell $px $py [list [lindex $items 0 2]] $test_repeat_step]
    [buffer_pin $input in] connect $root
    lappend report "[llength $sinks] sinks, [llength $buffers] old buffers removed"
    return $report
}

# Scan chains by clock leaf

set chain $scan_first_chain
foreach {clock count} $scan_clocks {
    foreach line [restitch_by_leaf $chain $count] { puts $line }
    incr chain $count
}
puts "idle buffers removed: [remove_idle_buffers]"

# Trees
foreach port {scan_en test_mode} {
    foreach line [build_test_tree $port] {
        puts "$port tree: $line"
    }
}

# Kept from repair
foreach port {scan_en test_mode} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match ${port}_* [$inst getName]]} continue
            $inst setDoNotTouch 1
            lappend nets [[buffer_pin $inst out] getNet]
        }
    }
}

detailed_placement
check_placement
write_db $::env(OUT_DB)
