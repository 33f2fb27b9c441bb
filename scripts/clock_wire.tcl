# Clock network cells and routed length

read_db $::env(IN_DB)
set block [ord::get_db_block]

# Clock network nets
set todo {}
foreach name $::env(CLOCK_PORTS) {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "clock wire: no port $name" }
    lappend todo [$port getNet]
}
set nets {}
set cells 0
while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        incr cells
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
    }
}

# Routed length
set total 0.0
set unrouted 0
foreach {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set total [expr {$total + [$wire getLength] / double([$block getDbUnitsPerMicron])}]
}
if {$unrouted} { error "clock wire: $unrouted clock nets have no wires" }
set out [open $::env(OUT) w]
puts $out [format "clock network: %d nets, %d cells, %.0f um of routed wire" [dict size $nets] $cells $total]
close $out
puts [format "clock wire: %d nets, %d cells, %.0f um" [dict size $nets] $cells $total]
