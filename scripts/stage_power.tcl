# Power estimate of a layout stage at TT

foreach name {IN_DB ACTIVITY LEVEL_SDC OUT_DIR} {
    if {![info exists ::env($name)]} { error "stage power: $name is not set" }
}
foreach name {IN_DB ACTIVITY LEVEL_SDC} {
    if {![file isfile $::env($name)]} { error "stage power: $::env($name) is missing" }
}
set ::env(CORNER) TT
source flow/common/kit.tcl
foreach lib [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
    read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
if {[info exists ::env(IN_SPEF)]} {
    read_spef $::env(IN_SPEF)
} else {
    estimate_parasitics -placement
}

# Activity
# Clock network cells are propagated from the clock, because a new tree reuses old names on other
# branches.
namespace eval ::so {}
set in [open $::env(ACTIVITY)]
while {[gets $in line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $in
set period [get_property [get_clocks clk] period]
set seconds [expr {$period * 1e-12}]
proc annotate {kind object values} {
    lassign $values density duty
    set_power_activity $kind $object -activity [expr {$density * $::seconds}] -duty $duty -clock clk
}
set annotated 0
set skipped 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![info exists ::so::activity($name)]} continue
    set inst [$pin instance]
    if {[regexp {^(BUF|INV)} [get_property $inst ref_name]]} {
        set on_clock 0
        foreach out [get_pins -of_objects $inst -filter {direction == output}] {
            if {[llength [get_property $out clocks]]} { set on_clock 1 }
        }
        if {$on_clock} {
            incr skipped
            continue
        }
    }
    annotate -pins $pin $::so::activity($name)
    incr annotated
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} { annotate -input_ports $port $::so::activity($name) }
}
puts "stage power: $annotated pins annotated, $skipped clock network pins left to propagation"

# Instance table
file mkdir $::env(OUT_DIR)
set table [open $::env(OUT_DIR)/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
write_def $::env(OUT_DIR)/stage.def
puts "stage power: table in $::env(OUT_DIR)/instances.tsv"
