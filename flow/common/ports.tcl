# Port buffers

# Input ports and nets
proc input_port_nets {skip} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] in $skip} continue
        set net [$port getNet]
        if {$net ne "NULL"} { lappend found [list $port $net] }
    }
    return $found
}

# Buffer-only loads
proc only_buffers {net} {
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
    }
    return 1
}

# Buffer bare inputs
proc buffer_bare_inputs {master skip} {
    set count 0
    foreach pair [input_port_nets $skip] {
        lassign $pair port net
        if {[only_buffers $net]} continue
        set name [string map {[ _ ] ""} [$port getName]]
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -buffer_name ${name}_input -net_name ${name}_buffered
        incr count
    }
    return $count
}

# Keep port buffers from repair
proc keep_port_nets {skip} {
    set count 0
    foreach pair [input_port_nets $skip] {
        lassign $pair port net
        if {![llength [$net getITerms]] || ![only_buffers $net]} continue
        set_dont_touch [get_nets [$net getName]]
        incr count
    }
    return $count
}
