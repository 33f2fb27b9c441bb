# Floorplan and scan checks of one level

set failures 0
proc pass {what} { puts "check: pass  $what" }
proc fail {what} {
    global failures
    puts "check: FAIL  $what"
    incr failures
}
proc expect {condition what} {
    if {[uplevel 1 [list expr $condition]]} { pass $what } else { fail $what }
}
proc near {value target tolerance} { expr {abs($value - $target) <= $tolerance} }

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of the settings
if {$level eq "tile"} {
    if {[info exists row_utilization]} {
        # Compact sizes its rows, not its core
        expect {$row_utilization == 0.65} "standard-cell rows sized for 65% starting utilization ($row_utilization)"
    } else {
        expect {$utilization == 0.60} "starting utilization is 60% ($utilization)"
    }
    expect {$aspect_ratio == 1.2} "core aspect ratio is 1.2:1 ($aspect_ratio)"
    expect {$east_corner_below == 96.0} "output SRAM moves east below a 96 um core ($east_corner_below)"
    expect {$scan_chains == 4} "tile has 4 scan chains ($scan_chains)"
    expect {[lindex [split $signal_layers -] end] eq "M6"} "tile signals route up to M6 ($signal_layers)"
    expect {$hold_cells_per_pin >= 1} "hold cells are counted for every SRAM input ($hold_cells_per_pin a pin)"
    expect {$macro_halo >= 1.0} "SRAM keep-out of at least 1 um ($macro_halo)"
} else {
    expect {$aspect_ratio == 2.0} "die aspect ratio is 2:1 ($aspect_ratio)"
    expect {$channel <= 12.0} "tile channels of at most 12 um ($channel)"
    expect {[near $south_strip 30.0 2.0]} "south strip about 30 um ($south_strip)"
    expect {[near $north_strip 24.0 2.0]} "north strip about 24 um ($north_strip)"
    expect {$scan_chains == 4 && $scan_first_chain == 32} "top's own chains are 32 to 35"
    expect {[tcl::mathop::+ {*}[dict values $scan_clocks]] == $scan_chains && [lrange $scan_clocks end-1 end] eq "hclk 1"} \
        "chain 35 alone holds the hclk flops, as the constraints time it ($scan_clocks)"
    expect {[lindex [split $signal_layers -] end] eq "M7"} "top signals route up to M7 ($signal_layers)"
}
expect {$tap_distance <= 25} "tap spacing keeps cells within the kit's 30 um ($tap_distance)"

# Routing layers
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
expect {$top_layer eq [lindex [split $signal_layers -] end]} "database routes signals up to $top_layer"

# Macros and grid
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set grid [expr {round([$tech getManufacturingGrid])}]
if {$grid <= 0} { set grid 1 }
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set dx [expr {fmod([um [expr {[$box xMin] - [$core xMin]}]] / $site_width + 1e-6, 1.0)}]
    set dy [expr {fmod([um [expr {[$box yMin] - [$core yMin]}]] / $row_height + 1e-6, 1.0)}]
    expect {$on_grid && $dx < 1e-3 && $dy < 1e-3} "$name on the manufacturing and placement grid"
    expect {[$inst isFixed]} "$name is fixed"
}

# Macro keep-outs
set halo [expr {$level eq "tile" ? $macro_halo : $tile_halo}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set reach [expr {round($halo * $dbu) - 1}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] > [$box xMin] - $reach && [$rbox xMin] < [$box xMax] + $reach &&
            [$rbox yMax] > [$box yMin] - $reach && [$rbox yMin] < [$box yMax] + $reach} { incr intruders }
    }
}
expect {$intruders == 0} "no placement row within $halo um of a macro ($intruders rows)"

# Level's own floorplan
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$level eq "tile"} {
    expect {[near [expr {$core_width / $core_height}] 1.2 0.01]} [format "core %.3f x %.3f um is 1.2:1" $core_width $core_height]
    set input ""
    set output ""
    foreach inst $macros {
        if {[string match $input_sram [$inst getName]]} { set input $inst }
        if {[string match $output_sram [$inst getName]]} { set output $inst }
    }
    expect {$input ne "" && $output ne ""} "both SRAMs found"
    if {$input ne "" && $output ne ""} {
        set ibox [$input getBBox]
        set obox [$output getBBox]
        set corner_slack [expr {round(8 * $row_height * $dbu)}]
        expect {[$input getOrient] eq "MY" && [$ibox xMin] == [$core xMin] && [$ibox yMin] - [$core yMin] <= $corner_slack} \
            "input SRAM in the south-west corner, flipped to face east ([$input getOrient])"
        # Both SRAMs step off their corners by up to eight rows to put their pins on M4 tracks.
        set free [um [expr {[$core yMax] - [$core yMin] - [$ibox dy] - [$obox dy]}]]
        set west_fits [expr {$core_height >= $east_corner_below && $free >= 2 * 8 * $row_height}]
        if {[$output getOrient] eq "R180"} {
            set gap [um [expr {[$obox yMin] - [$ibox yMax]}]]
            expect {$core_height >= $east_corner_below && $gap >= 0 && [$obox xMin] == [$core xMin] &&
                [$core yMax] - [$obox yMax] <= $corner_slack} "output SRAM in the north-west corner, rotated to face east"
        } else {
            expect {!$west_fits && [$output getOrient] eq "R0" && [$core xMax] - [$obox xMax] < round($site_width * $dbu) &&
                [$core yMax] - [$obox yMax] <= $corner_slack} \
                [format "output SRAM in the north-east corner facing west, on a core of %.2f um ([$output getOrient])" $core_height]
        }
    }
} else {
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    expect {[near [expr {$die_width / $die_height}] 2.0 0.01]} [format "die %.3f x %.3f um is 2:1" $die_width $die_height]
    set tiles {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles $inst }
    }
    expect {[llength $tiles] == 8} "eight tiles ([llength $tiles])"
    expect {[llength [lsearch -all -not -exact [lmap inst $tiles {$inst getOrient}] R0]] == 0} "every tile in R0"
    set rows {}
    foreach inst $tiles { dict lappend rows [[$inst getBBox] yMin] $inst }
    expect {[dict size $rows] == 2 && [lsort -unique [lmap {y list} $rows {llength $list}]] eq "4"} "two rows of four tiles"
    set widest 0.0
    foreach y [lsort -integer [dict keys $rows]] {
        set boxes [lsort -integer -index 0 [lmap inst [dict get $rows $y] {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            set gap [um [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
            set widest [expr {max($widest, $gap)}]
        }
    }
    set levels [lsort -integer [dict keys $rows]]
    if {[llength $levels] == 2} {
        set lower [[lindex [dict get $rows [lindex $levels 0]] 0] getBBox]
        set upper [[lindex [dict get $rows [lindex $levels 1]] 0] getBBox]
        set between [um [expr {[$upper yMin] - [$lower yMax]}]]
        set south [um [expr {[$lower yMin] - [$core yMin]}]]
        set north [um [expr {[$core yMax] - [$upper yMax]}]]
        expect {$widest > 0 && $widest <= 12.0 && $between > 0 && $between <= 12.0} \
            [format "channels %.3f um across and %.3f um between rows, at most 12" $widest $between]
        expect {[near $south 30.0 2.0]} [format "south strip %.2f um" $south]
        expect {[near $north 24.0 2.0]} [format "north strip %.2f um" $north]
    }
}

# Pin sides
proc side_of {port} {
    global die
    set box [[lindex [$port getBPins] 0] getBBox]
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}
if {$level eq "tile"} {
    set sides [list bottom $south_pins top $north_pins]
    set centre_pins [list $clock_port]
} else {
    set sides [list bottom $south_pins top $north_pins left $west_pins right $east_pins]
    set centre_pins $south_centre_pins
}
foreach {side patterns} $sides {
    set wrong {}
    foreach pattern $patterns {
        foreach port [$block getBTerms] {
            if {[string match $pattern [$port getName]] && [side_of $port] ne $side} { lappend wrong [$port getName] }
        }
    }
    expect {[llength $wrong] == 0} "pins $patterns on the $side edge [lrange $wrong 0 3]"
}
foreach name $centre_pins {
    set port [$block findBTerm $name]
    set x [um [[[lindex [$port getBPins] 0] getBBox] xCenter]]
    set middle [um [$die xCenter]]
    expect {[side_of $port] eq "bottom" && [near $x $middle 5.0]} [format "%s at the south centre (%.2f um)" $name $x]
}

# Taps within 30 um
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / round($row_height * $dbu)}]
    if {[$master getName] eq $tap_cell} {
        dict lappend taps $row [$box xCenter]
    } else {
        lappend cells [list $row [$box xCenter]]
    }
}
set far 0
set limit [expr {30.0 * $dbu}]
foreach cell $cells {
    lassign $cell row x
    foreach pair [list [list $row [expr {$row - 1}]] [list $row [expr {$row + 1}]]] {
        set best 1e12
        foreach r $pair {
            if {![dict exists $taps $r]} continue
            foreach tx [dict get $taps $r] { set best [expr {min($best, abs($tx - $x))}] }
        }
        if {$best > $limit} { incr far; break }
    }
}
expect {$far == 0} "every placed cell within 30 um of a tap along both wells ($far beyond, [llength $cells] cells)"

# Utilization at the start
if {$stage eq "floorplan"} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    if {$level eq "tile"} {
        set hold [[ord::get_db] findMaster $hold_cell]
        set inputs 0
        foreach inst $macros {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { incr inputs }
            }
        }
        set reserve [expr {$inputs * $hold_cells_per_pin * double([$hold getWidth]) * [$hold getHeight]}]
        set used [expr {($area + $reserve) / $core_area}]
        # Utilization over core and over rows
        set macro_area 0.0
        foreach inst $macros {
            set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
        set row_area 0.0
        foreach row [$block getRows] {
            set row_area [expr {$row_area + double([[$row getBBox] dx]) * [[$row getBBox] dy]}]
        }
        set row_used [expr {($area - $macro_area + $reserve) / $row_area}]
        puts [format "check: note  starting utilization %.3f of the core, %.3f of %.1f um2 of standard-cell rows" \
            $used $row_used [expr {$row_area / $dbu / $dbu}]]
        if {[info exists row_utilization]} {
            expect {[near $row_used $row_utilization 0.01]} [format \
                "starting utilization %.3f of the standard-cell rows with room for %d hold cells (rule %.2f)" \
                $row_used [expr {$inputs * $hold_cells_per_pin}] $row_utilization]
        } elseif {[info exists core_rows]} {
            # Released outline
            expect {[um [$die dx]] == 120.096 && [um [$die dy]] == 100.44} \
                [format "die is the released 120.096 x 100.44 um (%.3f x %.3f)" [um [$die dx]] [um [$die dy]]]
            puts [format "check: note  starting utilization %.3f with room for %d hold cells" \
                $used [expr {$inputs * $hold_cells_per_pin}]]
        } else {
            expect {[near $used $utilization 0.01]} [format "starting utilization %.3f with room for %d hold cells" \
                $used [expr {$inputs * $hold_cells_per_pin}]]
        }
    } else {
        puts [format "check: note  top utilization %.3f" [expr {$area / $core_area}]]
    }
}

# Scan chains
if {$stage eq "placed"} {
    # Sinks through repair buffers
    proc sinks {net} {
        set found {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "OUTPUT"} { lappend found $port }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                    }
                } else {
                    lappend found $iterm
                }
            }
        }
        return $found
    }
    proc chain_from {port} {
        set net [$port getNet]
        set flops {}
        for {set step 0} {$step < 100000} {incr step} {
            set next ""
            set end ""
            foreach sink [sinks $net] {
                if {[$sink getTypeName] eq "dbBTerm"} {
                    if {[string match scan_out* [$sink getName]]} { set end [$sink getName] }
                } elseif {[[$sink getMTerm] getName] eq "SI"} {
                    set next [$sink getInst]
                }
            }
            if {$next eq ""} {
                if {$end eq ""} { set end broken }
                return [list $end $flops]
            }
            lappend flops $next
            set net [[$next findITerm QN] getNet]
        }
        return [list loop $flops]
    }
    source flow/common/scan.tcl
    set first [expr {$level eq "tile" ? 0 : $scan_first_chain}]
    set stitched 0
    for {set chain $first} {$chain < $first + $scan_chains} {incr chain} {
        lassign [chain_from [$block findBTerm scan_in\[$chain\]]] end flops
        set clocks [lsort -unique [lmap inst $flops {clock_source $inst}]]
        set skipped 0
        foreach inst $flops {
            foreach pattern $scan_skip { if {[string match $pattern [$inst getName]]} { incr skipped } }
        }
        if {$end eq "scan_out\[$chain\]" && [llength $flops] > 0 && [llength $clocks] == 1 && !$skipped} { incr stitched }
        puts "check: note  chain $chain: [llength $flops] flops on [join $clocks ,], ends at $end"
        set chain_clock($chain) $clocks
    }
    expect {$stitched == $scan_chains} "$stitched of $scan_chains own scan chains stitched, each on one clock"
    if {$level eq "top"} {
        expect {$chain_clock(35) eq "hclk"} "chain 35 runs on hclk ($chain_clock(35))"
    }
    set unchained 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { incr unchained }
    }
    expect {$unchained == 0} "every scan flop is on a chain ($unchained not)"
    if {$level eq "top"} {
        set through 0
        foreach inst $macros {
            if {[[$inst getMaster] getName] ne $tile_master} continue
            for {set c 0} {$c < 4} {incr c} {
                set outs [lmap sink [sinks [[$inst findITerm scan_out\[$c\]] getNet]] {
                    expr {[$sink getTypeName] eq "dbBTerm" ? [$sink getName] : "-"}}]
                set ins {}
                foreach port [$block getBTerms] {
                    if {![string match scan_in* [$port getName]]} continue
                    foreach sink [sinks [$port getNet]] {
                        if {[$sink getTypeName] eq "dbITerm" && [$sink getInst] eq $inst &&
                            [[$sink getMTerm] getName] eq "scan_in\[$c\]"} { lappend ins [$port getName] }
                    }
                }
                if {[llength $ins] == 1 && [string map {scan_in scan_out} [lindex $ins 0]] in $outs} { incr through }
            }
        }
        expect {$through == 32} "$through of 32 tile chains run from scan_in to the scan_out of the same number"
    }
}

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
