# Clock trunk and balance procedures

# Trunk buffer
proc trunk_buffer {master name x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $output]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $input }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Pin centre (um)
proc pin_centre {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Block insertion delay
proc block_insertion {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set at [string first "max_clock_tree_path" $text]
    if {$at < 0} { return 0.0 }
    set values {}
    foreach kind {cell_rise cell_fall} {
        set from [string first $kind $text $at]
        if {[regexp -start $from {values\s*\(\s*"([-0-9.eE]+)} $text -> value]} { lappend values $value }
    }
    if {![llength $values]} { return 0.0 }
    expr {([tcl::mathop::+ {*}$values]) / [llength $values]}
}

# Mean clock arrival at a pin
proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at $pin in $corner"
    }
    expr {($early + $late) / 2.0}
}

# Tile to top register gap
proc tile_register_gap {tile_iterms insertion corner} {
    set arrivals {}
    foreach iterm $tile_iterms {
        lappend arrivals [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] clk $corner]
    }
    set tiles [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $insertion}]
    expr {$tiles - [mean_clock_arrival clk $corner]}
}

# Port register clock pins
proc port_register_pins {clock corner} {
    set pins {}
    foreach {side ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
        foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]
            if {[$pin is_top_level_port]} continue
            set cell [$pin instance]
            if {[get_property $cell is_macro]} continue
            set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == true"]
            if {[llength $clock_pin] != 1} continue
            dict set pins [get_full_name $clock_pin] 1
        }
    }
    set found {}
    foreach name [dict keys $pins] {
        if {![catch {pin_arrival $name $clock $corner}]} { lappend found $name }
    }
    return $found
}

# Balance report
proc report_clock_balance {file tile_iterms corners} {
    set out [open $file w]
    foreach corner $corners {
        set insertion [block_insertion $::env(VIEWS)/rxdsp_tile_$corner.lib]
        set arrivals {}
        foreach iterm $tile_iterms {
            lappend arrivals [pin_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] clk $corner]
        }
        set mean [mean_clock_arrival clk $corner]
        set ports {}
        foreach pin [port_register_pins clk $corner] {
            lappend ports [expr {[pin_arrival $pin clk $corner] - $mean}]
        }
        puts $out [format "%s  tile pins %.1f to %.1f ps, tile insertion %.1f, register mean %.1f, gap %.1f" \
            $corner [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $insertion $mean \
            [tile_register_gap $tile_iterms $insertion $corner]]
        puts $out [format "%s  %d port registers from %+.1f to %+.1f ps of the mean" $corner [llength $ports] \
            [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
    }
    close $out
}
