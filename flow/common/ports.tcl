# Port buffers

# Put a buffer behind every input port, but those named in skip, that meets logic directly.
# Synthesis leaves ports that feed clock gates and reset gates without one.
proc buffer_bare_inputs {master skip} {
    set block [ord::get_db_block]
    set count 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] in $skip} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        }
        if {!$bare} continue
        set name [string map {[ _ ] ""} [$port getName]]
        insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -buffer_name ${name}_input -net_name ${name}_buffered
        incr count
    }
    return $count
}

# Keep the net of every input port whose loads are all buffers or inverters, but those named in
# skip, from repair (set_dont_touch), so that no repair removes the port's buffer.
proc keep_port_nets {skip} {
    set block [ord::get_db_block]
    set count 0
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || [$port getName] in $skip} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set buffered 1
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
        }
        if {!$buffered || ![llength [$net getITerms]]} continue
        set_dont_touch [get_nets [$net getName]]
        incr count
    }
    return $count
}
