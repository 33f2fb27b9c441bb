# Delivery consumer check

set delivery $::env(DELIVERY)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set work $::env(WORK)
set mode func
set register DFFHQNx1_ASAP7_75t_R
file mkdir $work

# Delivered views
set lef $delivery/lef/rxdsp.lef
set lib $delivery/lib/rxdsp_$corner.lib
set sdc $delivery/sdc/rxdsp_${mode}_$corner.sdc
foreach file [list $lef $lib $sdc] {
    if {![file isfile $file]} { error "consumer: $file is missing from the delivery" }
}

# Ports from the abstract
set directions {}
set widths {}
set in [open $lef]
foreach line [split [read $in] \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
        set name $pin
        set index -1
        regexp {^(.+)\[([0-9]+)\]$} $pin -> name index
    } elseif {[regexp {^\s*DIRECTION (\w+)} $line -> direction]} {
        set current_direction [string tolower $direction]
    } elseif {[regexp {^\s*USE (\w+)} $line -> use] && $use in {SIGNAL CLOCK}} {
        dict set directions $name $current_direction
        dict set widths $name [expr {max($index, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
    }
}
close $in
if {![dict size $directions]} { error "consumer: $lef has no signal pins" }

# Clocks, case analysis and port budgets from the constraints
set clocks {}
set uncertainty {}
set cases {}
set drivers {}
set derates {}
set budgets {}
set in [open $sdc]
foreach line [split [read $in] \n] {
    if {[regexp {^create_clock -name (\S+) -period ([-0-9.]+) \[get_ports \{(\S+)\}\]} $line -> clock period port]} {
        dict set clocks $clock [list $period $port]
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([-0-9.]+) (\S+)$} $line -> side value clock]} {
        dict set uncertainty $clock $side $value
    } elseif {[regexp {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} .*\[get_ports \{(\S+)\}\]$} $line -> cell pin port]} {
        dict set drivers $port [list $cell $pin]
    } elseif {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> side value]} {
        dict set derates $side $value
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]} $line -> value port]} {
        dict set cases $port $value
    } elseif {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay \[get_ports \{(\S+)\}\]$} \
            $line -> kind value clock side port]} {
        dict set budgets $port clock $clock
        dict set budgets $port $side $value
    }
}
close $in
if {![dict size $clocks] || ![dict size $budgets]} { error "consumer: $sdc holds no clocks or no port delays" }

# Kit cells and the block's views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef
foreach group {SEQ INVBUF} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${corner}_nldm_*.lib*]] 0]
}
read_liberty $lib

# Wrapper
set clock_ports [lmap {clock spec} $clocks { lindex $spec 1 }]
set wrapper_ports [list seed]
set wires {}
set connections {}
set registers {}
dict for {name direction} $directions {
    set width [dict get $widths $name]
    set ports [list $name]
    if {$width >= 0} {
        lappend wires "  wire \[$width:0\] $name;"
        set ports {}
        for {set bit 0} {$bit <= $width} {incr bit} { lappend ports "$name\[$bit\]" }
    }
    if {$name in $clock_ports} {
        # Clock pins stay wrapper ports with the named driver, because a driver cell in the
        # wrapper would delay the block's clock and hand every input that much setup time.
        if {![dict exists $drivers $name]} { error "consumer: the constraints name no driver for $name" }
        lappend wrapper_ports $name ${name}_regs
        lappend connections ".$name\($name\)"
        continue
    }
    lappend connections ".$name\($name\)"
    if {$width < 0 && $direction eq "input" && ![dict exists $budgets $name]} {
        lappend wrapper_ports $name
        continue
    }
    foreach port $ports {
        if {![dict exists $budgets $port]} {
            if {$direction eq "input"} { error "consumer: input $port has no budget" }
            continue
        }
        set clock_port [lindex [dict get $clocks [dict get $budgets $port clock]] 1]
        set instance [string map {[ _ ] {}} $port]
        if {$direction eq "input"} {
            lappend registers [list launch_$instance $port $clock_port "seed" $port]
        } else {
            lappend registers [list capture_$instance $port $clock_port $port ""]
        }
    }
}
set netlist $work/rxdsp_consumer.v
set out [open $netlist w]
puts $out "module rxdsp_consumer ([join $wrapper_ports {, }]);"
foreach port $wrapper_ports { puts $out "  input $port;" }
foreach wire $wires { puts $out $wire }
dict for {name direction} $directions {
    if {[dict get $widths $name] < 0 && $name ni $wrapper_ports} { puts $out "  wire $name;" }
}
puts $out "  rxdsp u_block ([join $connections {, }]);"
foreach entry $registers {
    lassign $entry instance port clock_port data output
    puts $out "  $register $instance (.CLK(${clock_port}_regs), .D($data), .QN($output));"
}
puts $out "endmodule"
close $out

read_verilog $netlist
link_design rxdsp_consumer

dict for {clock spec} $clocks {
    create_clock -name $clock -period [lindex $spec 0] [get_ports [list [lindex $spec 1] [lindex $spec 1]_regs]]
    lassign [dict get $drivers [lindex $spec 1]] cell output
    set_driving_cell -lib_cell $cell -pin $output [get_ports [lindex $spec 1]]
}
dict for {port value} $cases {
    set_case_analysis $value [get_ports $port]
}

# The model adds its insertion delay to a propagated clock only.
set_propagated_clock [all_clocks]
dict for {side value} $derates {
    set_timing_derate -$side $value
}

proc path_figure {side property args} {
    set paths [find_timing_paths -path_delay $side {*}$args]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] $property
}

# Registers at the budgets
# Register clocks are shifted so data crosses each port at its budget, which keeps the register's
# own timing out of the port slack.
set timed {}
set unread {}
foreach entry $registers {
    lassign $entry instance port
    set clock [dict get $budgets $port clock]
    set period [lindex [dict get $clocks $clock] 0]
    set clock_pin [get_pins $instance/CLK]
    if {[string match launch_* $instance]} {
        set late [path_figure max arrival -to [get_pins u_block/$port]]
        set early [path_figure min arrival -to [get_pins u_block/$port]]
        if {$late eq "" && $early eq ""} {
            lappend unread $port
            continue
        }
        if {$late eq "" || $early eq ""} { error "consumer: no path into $port" }
        set_clock_latency -max [expr {[dict get $budgets $port max] - $late}] $clock_pin
        set_clock_latency -min [expr {[dict get $budgets $port min] - $early}] $clock_pin
    } else {
        set setup_required [path_figure max required -to [get_pins $instance/D]]
        set hold_required [path_figure min required -to [get_pins $instance/D]]
        if {$setup_required eq "" || $hold_required eq ""} { error "consumer: no path from $port" }
        set_clock_latency -min [expr {$period - [dict get $budgets $port max] - $setup_required}] $clock_pin
        set_clock_latency -max [expr {-[dict get $budgets $port min] - $hold_required}] $clock_pin
    }
    lappend timed $entry
}
if {![llength $timed]} { error "consumer: no port of the model is timed" }
dict for {clock sides} $uncertainty {
    dict for {side value} $sides { set_clock_uncertainty -$side $value [get_clocks $clock] }
}

# Slack at the ports
set worst {}
set failed 0
set detail [open $work/consumer_ports_$corner.txt w]
foreach entry $timed {
    lassign $entry instance port
    if {[string match launch_* $instance]} {
        set endpoint [get_pins u_block/$port]
    } else {
        set endpoint [get_pins $instance/D]
    }
    set setup [path_figure max slack -to $endpoint]
    set hold [path_figure min slack -to $endpoint]
    if {$setup eq "" || $hold eq ""} { error "consumer: $port is not timed" }
    puts $detail [format "%-18s %9.1f %9.1f" $port $setup $hold]
    set group [list [regsub {\[[0-9]+\]$} $port {}] [dict get $budgets $port clock]]
    foreach side {setup hold} value [list $setup $hold] {
        if {![dict exists $worst $group $side] || $value < [dict get $worst $group $side]} {
            dict set worst $group $side $value
        }
        if {$value < 0} { incr failed }
    }
}
foreach port $unread { puts $detail [format "%-18s %9s %9s" $port unread unread] }
close $detail

set summary [open $work/consumer_$corner.txt w]
puts $summary [format "%-14s %-6s %-6s %8s %8s" port clock corner setup hold]
foreach group [lsort [dict keys $worst]] {
    puts $summary [format "%-14s %-6s %-6s %8.1f %8.1f" {*}$group $corner [dict get $worst $group setup] \
        [dict get $worst $group hold]]
}
if {[llength $unread]} { puts $summary "not read by the block: [join $unread { }]" }
close $summary
puts "consumer: [llength $timed] ports timed at $corner, [llength $unread] not read, slacks in $work/consumer_$corner.txt"
if {$failed} { error "consumer: $failed port checks miss their budget at $corner" }

