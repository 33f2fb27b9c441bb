# rxdsp_tile floorplan

source $::env(FLOW_SETTINGS)
source flow/common/lef.tcl
source flow/common/kit.tcl
read_verilog $::env(NETLIST)
link_design rxdsp_tile
read_sdc constraints/rxdsp_tile.sdc
source flow/common/parasitics.tcl
source flow/common/scan.tcl

# Scan flops
set swapped [swap_scan_flops $scan_enable $scan_skip]
puts "scan flops: $swapped"

# Areas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Hold cell reserve at SRAM inputs
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
set sram_inputs 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![string match clk [[$iterm getMTerm] getName]]} { incr sram_inputs }
    }
}
set hold_reserve [expr {$sram_inputs * $hold_cells_per_pin * $hold_area}]
puts [format "cells %.1f um2, macros %.1f um2, hold reserve %.1f um2 (%d SRAM inputs)" \
    $cell_area $macro_area $hold_reserve $sram_inputs]

# Grid
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

# SRAM on row grid and M4 tracks
proc place_sram {name x y orient direction} {
    upvar core_lly core_lly row_height row_height dbu dbu
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$direction eq "down"} {
        set rows [expr {floor(($y - $height - $core_lly) / $row_height + 1e-6)}]
        set step -1
    } else {
        set rows [expr {ceil(($y - $core_lly) / $row_height - 1e-6)}]
        set step 1
    }
    set layer [[$block getTech] findLayer M4]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin lines pitch
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set pin $iterm; break }
    }
    for {set try 0} {$try < 16} {incr try} {
        set y_dbu [expr {round(($core_lly + ($rows + $step * $try) * $row_height) * $dbu)}]
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] $y_dbu
        set centre [[$pin getBBox] yCenter]
        if {($centre - $origin) % $pitch == 0} break
    }
    $inst setPlacementStatus FIRM
    puts [format "%s at %.3f %.3f %s" $name [expr {$x}] [expr {$y_dbu / double($dbu)}] $orient]
}
set input [lindex [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $input_sram] 0]
set output [lindex [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $output_sram] 0]
if {$input eq "" || $output eq ""} {
    error "SRAMs not found: $input_sram $output_sram among [lmap inst $macros {$inst getName}]"
}
# Outline
# Sized twice, the second time with the taps
set tap_area 0.0
foreach pass {1 2} {
    if {[info exists core_rows]} {
        set rows $core_rows
        set sites $core_sites
    } else {
        set need [expr {($cell_area + $hold_reserve + $macro_area + $tap_area) / $utilization}]
        set height [expr {sqrt($need / $aspect_ratio)}]
        set rows [expr {2 * round($height / $row_height / 2.0)}]
        set sites [expr {round($aspect_ratio * $rows * $row_height / $site_width)}]
    }
    set core_llx $core_margin
    set core_lly $core_margin
    set core_urx [expr {$core_margin + $sites * $site_width}]
    set core_ury [expr {$core_margin + $rows * $row_height}]
    set die_urx [expr {$core_urx + $core_margin}]
    set die_ury [expr {$core_ury + $core_margin}]
    tapcell_ripup -tap_prefix TAP_ -endcap_prefix ENDCAP_
    initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
        -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site
    source $platform/openRoad/make_tracks.tcl

    # SRAMs
    set core_height [expr {$core_ury - $core_lly}]
    place_sram $input $core_llx $core_lly MY up
    set output_side west
    if {$core_height >= $east_corner_below} {
        place_sram $output $core_llx $core_ury R180 down
        set gap [expr {([[[$block findInst $output] getBBox] yMin] - [[[$block findInst $input] getBBox] yMax]) / double($dbu)}]
        if {$gap < 0} { set output_side east }
    } else {
        set output_side east
    }

    # A core just over east_corner_below can still be too low for both SRAMs once their pins
    # are on tracks, so the output SRAM moves to the north-east corner then too.
    if {$output_side eq "east"} {
        set width [expr {[[[$block findInst $output] getMaster] getWidth] / double($dbu)}]
        set x [expr {$core_llx + floor(($core_urx - $core_llx - $width) / $site_width) * $site_width}]
        place_sram $output $x $core_ury R0 down
    }

    # Taps
    tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
        -halo_width_x $macro_halo -halo_width_y $macro_halo -tap_prefix TAP_ -endcap_prefix ENDCAP_
    set tap_master [[ord::get_db] findMaster $tap_cell]
    set taps [llength [lsearch -all [lmap inst [$block getInsts] {$inst getMaster}] $tap_master]]
    set tap_area [expr {$taps * [$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
    puts [format "pass %d: core %.3f x %.3f um, %d taps" $pass [expr {$core_urx - $core_llx}] $core_height $taps]
}

# Starting utilization
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set core_area [expr {($core_urx - $core_llx) * $core_height}]
puts [format "starting utilization %.3f of the core, %.3f of the standard-cell rows (%.1f um2 of rows)" \
    [expr {($cell_area + $tap_area + $hold_reserve + $macro_area) / $core_area}] \
    [expr {($cell_area + $tap_area + $hold_reserve) / $row_area}] $row_area]

# Pins
set south [lmap port [get_ports $south_pins] {get_name $port}]
set north [lmap port [get_ports $north_pins] {get_name $port}]
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
set clock_x [expr {$die_urx / 2.0}]
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
set input_box [[$block findInst $input] getBBox]
set output_box [[$block findInst $output] getBBox]
set exclude [list -exclude bottom:0-[expr {[$input_box xMax] / double($dbu) + $macro_halo}]]
if {$output_side eq "west"} {
    lappend exclude -exclude top:0-[expr {[$output_box xMax] / double($dbu) + $macro_halo}]
} else {
    lappend exclude -exclude top:[expr {[$output_box xMin] / double($dbu) - $macro_halo}]-$die_urx
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$exclude

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $::env(OUT_DB)
