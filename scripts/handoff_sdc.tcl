# Delivered constraints of one mode and corner

set mode $::env(SIGNOFF_MODE)
foreach name {IN_DB SPEF TILE_LIB} {
    if {![file isfile $::env($name)]} { error "handoff sdc: $::env($name) is missing" }
}

# One corner a session, so each reference pin is nearest the mean at that corner.
source flow/common/kit.tcl
read_liberty $::env(TILE_LIB)
read_db $::env(IN_DB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]

source scripts/handoff_slack.tcl
write_slack $::env(OUT_SLACK) $mode $corner original

# Port delays against the mean arrival
# Reference pin delays become plain numbers, which lose only the common-path credit.
proc pin_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 4 [get_pins $pin]}
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "handoff sdc: no rising clock arrival at $pin"
    }
    return [list $early $late $clock]
}

set raw $::env(OUT_SDC).raw
write_sdc -digits 4 $raw
set in [open $raw]
set lines [split [string trimright [read $in] \n] \n]
close $in
file delete $raw

set reference_rule {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
set arrivals {}
set resolved 0
set out [open $::env(OUT_SDC) w]
puts $out "# rxdsp $::env(RELEASE) constraints, mode $mode at $corner, written by scripts/handoff_sdc.tcl from constraints/rxdsp.sdc"
foreach line $lines {
    if {[string match "# generated-by:*" $line]} continue
    if {[regexp $reference_rule $line -> command kind delay middle pin rest]} {
        if {![dict exists $arrivals $pin]} { dict set arrivals $pin [pin_arrival $pin] }
        lassign [dict get $arrivals $pin] early late
        set side [expr {[string match "* -max*" " $middle$rest"] ? "max" : "min"}]
        if {$kind eq "input"} {
            set value [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
            set value [expr {$delay - ($side eq "max" ? $early : $late)}]
        }
        set line [format "%s %.4f %s%s" $command $value $middle $rest]
        incr resolved
    }
    if {[string match "*-reference_pin*" $line]} { error "handoff sdc: a reference pin is left in: $line" }
    puts $out $line
}
close $out
if {!$resolved} { error "handoff sdc: no port delay counts from the mean arrival" }

dict for {pin times} $arrivals {
    lassign $times early late clock
    puts [format "handoff sdc: %s %s reference %s clock %s early %.1f late %.1f ps" $mode $corner $pin $clock $early $late]
}
puts "handoff sdc: $resolved port delays resolved into $::env(OUT_SDC)"
