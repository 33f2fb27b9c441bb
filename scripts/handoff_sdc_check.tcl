# Delivered constraints read back

set mode $::env(SIGNOFF_MODE)
foreach name {IN_DB SPEF TILE_LIB SDC SLACK} {
    if {![file isfile $::env($name)]} { error "handoff sdc check: $::env($name) is missing" }
}

source flow/common/kit.tcl
read_liberty $::env(TILE_LIB)
read_db $::env(IN_DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

source scripts/handoff_slack.tcl
set expected {}
set in [open $::env(SLACK)]
foreach line [split [string trim [read $in]] \n] {
    lassign $line - - - name value
    dict set expected $name $value
}
close $in

# Internal paths must match exactly. Port paths may lose the common-path credit, up to the
# tolerance, and so may the whole design where either reading's worst path is a port path.
set tolerance $::env(PORT_TOLERANCE)
set failed 0
set out [open $::env(OUT) w]
set figures [slack_figures]
foreach {name value} $figures {
    set before [dict get $expected $name]
    set difference [expr {$value - $before}]
    set port_path 0
    if {$name in {setup hold}} {
        set port_value [dict get $figures port_$name]
        set port_before [dict get $expected port_$name]
        set port_path [expr {$port_value ne "none" && $port_before ne "none" && \
            (abs($value - $port_value) <= 0.0005 || abs($before - $port_before) <= 0.0005)}]
    }
    if {[string match port_* $name] || $port_path} {
        set ok [expr {$difference <= 0.0005 && $difference >= -$tolerance}]
    } else {
        set ok [expr {abs($difference) <= 0.0005}]
    }
    set line [format "%-5s %-2s %-10s constraints %9.2f  stand-alone %9.2f  %s" $mode $corner $name $before $value \
        [expr {$ok ? "ok" : "FAIL"}]]
    puts $out $line
    puts "handoff sdc check: $line"
    if {!$ok} { incr failed }
}
close $out
if {$failed} { error "handoff sdc check: $::env(SDC) gives other slacks than constraints/rxdsp.sdc" }
