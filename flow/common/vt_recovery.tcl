# Vt recovery

proc clock_network_cell {inst} {
    foreach pin [get_pins -of_objects $inst -filter {direction == output}] {
        if {[llength [get_property $pin clocks]]} { return 1 }
    }
    return 0
}

# Setup slack through an instance
proc instance_setup_slack {inst register} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        if {!$register && [get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Boundary cells
# Left alone, because the top has already spent part of their slack.
proc boundary_cells {} {
    set names {}
    set sources {}
    foreach clock [all_clocks] { lappend sources {*}[get_full_name [get_property $clock sources]] }
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] ni $sources} { lappend inputs $port }
    }
    foreach cell [concat [get_fanout -from $inputs -flat -only_cells] \
        [get_fanin -to [all_outputs] -flat -only_cells]] {
        dict set names [get_full_name $cell] 1
    }
    return $names
}

# Slew guard
# A slowed cell must keep its loads under vt_recovery_max_slew, because a slew miss here makes the
# ECO's electrical repair buffer thousands of nets.
proc load_slew_ok {inst} {
    if {![info exists ::vt_recovery_max_slew]} { return 1 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set slew [get_property [get_pins [$load getName]] slew_max]
            if {[string is double -strict $slew] && $slew > $::vt_recovery_max_slew} { return 0 }
        }
    }
    return 1
}

proc recover_vt {from to margin {kept_cells {}}} {
    set db [ord::get_db]
    set swapped 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp "^(\\w+)_ASAP7_75t_$from\$" [$master getName] -> base]} continue
        if {[string match HB* $base] || [string match TAPCELL* $base] || [string match FILLER* $base]} continue
        set slower [$db findMaster ${base}_ASAP7_75t_$to]
        if {$slower eq "NULL"} continue
        if {[$inst isDoNotTouch] || [dict exists $kept_cells [$inst getName]]} continue
        set cell [get_cells [$inst getName]]
        if {[clock_network_cell $cell]} continue
        $inst swapMaster $slower
        if {[instance_setup_slack $cell [regexp {^(SDF|DFF)} $base]] < $margin || ![load_slew_ok $inst]} {
            $inst swapMaster $master
            incr kept
        } else {
            incr swapped
        }
    }
    puts "Vt recovery $from to $to at $margin ps of setup: $swapped moved, $kept kept"
}

# Hold slack at an instance
proc instance_hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Register size recovery
# A smaller register is faster on light loads, so hold slack must not drop below the margin.
proc recover_register_size {margin {kept_cells {}} {hold_margin 0}} {
    set db [ord::get_db]
    set resized 0
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^SDFHx[2-9]_ASAP7_75t_(\w+)$} [$master getName] -> vt]} continue
        if {[$inst isDoNotTouch] || [dict exists $kept_cells [$inst getName]]} continue
        set cell [get_cells [$inst getName]]
        set hold [instance_hold_slack $cell]
        $inst swapMaster [$db findMaster SDFHx1_ASAP7_75t_$vt]
        set hold_after [instance_hold_slack $cell]
        if {[instance_setup_slack $cell 1] < $margin || ($hold_after < $hold && $hold_after < $hold_margin)} {
            $inst swapMaster $master
            incr kept
        } else {
            incr resized
        }
    }
    puts "register sizes at $margin ps of setup: $resized to SDFHx1, $kept kept"
}
