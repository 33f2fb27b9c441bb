# Scan flops and chains by database edits

# Scan flop swap
proc swap_scan_flops {scan_enable skip_patterns} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
        set name [$inst getName]
        set skipped 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} { set skipped 1 }
        }
        if {$skipped} continue
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# Chain order by location
proc scan_chain_order {flops count band_height} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set chains {}
    set block [ord::get_db_block]
    set step [expr {int($band_height * [$block getDbUnitsPerMicron])}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set rows {}
        foreach item [lrange $placed $first $last] {
            dict lappend rows [expr {[lindex $item 2] / $step}] $item
        }
        set order {}
        set upward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set items [lsort -integer -index 1 [dict get $rows $row]]
            if {!$upward} { set items [lreverse $items] }
            foreach item $items { lappend order [lindex $item 0] }
            set upward [expr {!$upward}]
        }
        lappend chains $order
    }
    return $chains
}

# Stitch one chain
proc stitch_scan_chain {order scan_in scan_out {buffer ""}} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $scan_in] getNet]
    if {$buffer ne ""} {
        set previous [scan_port_buffer $previous [lindex $order 0] $buffer $scan_in]
    }
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    $port disconnect
    if {$buffer ne ""} {
        set previous [scan_port_buffer $previous [lindex $order end] $buffer $scan_out]
    }
    $port connect $previous
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
}

# Scan port buffer
proc scan_port_buffer {net flop master port} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] ""} $port]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set out [odb::dbNet_create $block ${name}_buffered]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
        if {[$iterm isOutputSignal]} { $iterm connect $out }
    }
    lassign [$flop getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $out
}

# Clock port of a flop
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} { set input [$gate findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
