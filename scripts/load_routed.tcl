# Routed layout of one level on extracted wires

proc needed {path} {
    if {![file isfile $path]} { error "analysis: $path is missing" }
    return $path
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Sign-off wires, or the flow's own
proc routed_spef {level corner fallback} {
    upvar #0 build build
    set spef $build/signoff/$level/parasitics/$corner.spef
    set report $build/signoff/$level/report.json
    if {[file isfile $spef] && [file isfile $report]} {
        set digest [lindex [exec sha256sum [needed $build/$level/final.def]] 0]
        set file [open $report]
        set text [read $file]
        close $file
        if {[regexp "\"build/$level/final.def\": *\"$digest\"" $text]} { return $spef }
        puts "analysis: $spef is from an older layout, so $fallback is read instead"
    }
    return [needed $fallback]
}

# Clock tree path of a view
proc tree_path {liberty kind} {
    set file [open [needed $liberty]]
    set text [read $file]
    close $file
    set at [string first "timing_type : $kind" $text]
    if {$at < 0} { error "analysis: no $kind in $liberty" }
    set values {}
    foreach edge {cell_rise cell_fall} {
        if {![regexp -start [string first $edge $text $at] {values\s*\(\s*"([-0-9.eE]+)} $text -> value]} {
            error "analysis: no $edge of $kind in $liberty"
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

if {![info exists ::env(PLATFORM_DIR)]} { error "analysis: PLATFORM_DIR is not set" }
set build [setting BUILD build]
set level [setting LEVEL rxdsp]
set corner [setting CORNER SS]
set flat [setting FLAT 0]
set suffix [expr {[setting RXDSP_GRADE ""] eq "" ? "" : "_$::env(RXDSP_GRADE)"}]
if {$level ni {rxdsp rxdsp_tile}} { error "analysis: LEVEL must be rxdsp or rxdsp_tile, not $level" }
if {$flat && $level ne "rxdsp"} { error "analysis: FLAT=1 is for the top alone" }
if {$corner ni {SS FF}} { error "analysis: CORNER must be SS or FF, not $corner" }
set ::env(CORNER) $corner
set analysis build/analysis$suffix
file mkdir $analysis

source flow/top/settings.tcl
set tiles [concat {*}$tile_rows]
if {$level eq "rxdsp_tile"} {
    source flow/common/kit.tcl
    read_db [needed $build/rxdsp_tile$suffix/final.odb]
    set sdc [needed constraints/rxdsp_tile.sdc]
    set spef [routed_spef rxdsp_tile$suffix $corner $build/rxdsp$suffix/flat/rxdsp_tile.spef]
} elseif {$flat} {
    # Tiles as netlists
    source flow/common/lef.tcl
    source flow/common/kit.tcl
    read_verilog [needed $build/rxdsp_tile$suffix/final.v]
    read_verilog [needed $build/rxdsp$suffix/final.v]
    link_design -hier rxdsp
    set sdc [needed constraints/rxdsp.sdc]
    set spef [routed_spef rxdsp$suffix $corner $build/rxdsp$suffix/final_rcx.spef]
    set tile_spef [routed_spef rxdsp_tile$suffix $corner $build/rxdsp$suffix/flat/rxdsp_tile.spef]
} else {
    source flow/common/kit.tcl
    read_liberty [needed $build/rxdsp_tile$suffix/views/rxdsp_tile_$corner.lib]
    read_db [needed $build/rxdsp$suffix/final.odb]
    set sdc [needed constraints/rxdsp.sdc]
    set spef [routed_spef rxdsp$suffix $corner $build/rxdsp$suffix/final_rcx.spef]
}

# Wires are read before and after the constraints, because a load set later is timed wrongly
# until they are read again.
proc read_wires {} {
    upvar #0 spef spef flat flat tiles tiles tile_spef tile_spef
    read_spef $spef
    if {$flat} {
        foreach tile $tiles {
            read_spef -path $tile $tile_spef
        }
    }
}
read_wires
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_wires
puts "analysis: $level at $corner, wires from $spef[expr {$flat ? " and $tile_spef" : ""}]"
