# rxdsp floorplan

source $::env(FLOW_SETTINGS)
source flow/common/lef.tcl
read_lef $::env(VIEWS)/rxdsp_tile.lef
source flow/common/kit.tcl
read_liberty $::env(VIEWS)/rxdsp_tile_$corner.lib
read_verilog $::env(NETLIST)
link_design rxdsp
read_sdc constraints/rxdsp.sdc
source flow/common/parasitics.tcl
source flow/common/scan.tcl

# Scan flops
set swapped [swap_scan_flops $scan_enable $scan_skip]
puts "scan flops: $swapped"

# Grid steps
# Tiles sit on a site and M5 track step, so their pins meet the top's tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} { set site_object $found }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
set track [expr {[[[$block getTech] findLayer M5] getPitch] / double($dbu)}]
proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}
set site_nm [expr {round($site_width * 1000)}]
set track_nm [expr {round($track * 1000)}]
set column_step [expr {$site_nm * $track_nm / [gcd $site_nm $track_nm] / 1000.0}]

# Outline
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [expr {[$tile getWidth] / double($dbu)}]
set tile_height [expr {[$tile getHeight] / double($dbu)}]
set channel_x [expr {floor($channel / $column_step) * $column_step}]
set channel_y [expr {floor($channel / $row_height) * $row_height}]
set south_rows [expr {round($south_strip / $row_height)}]
set north_rows [expr {round($north_strip / $row_height)}]
set core_rows [expr {$south_rows + $north_rows + round((2 * $tile_height + $channel_y) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_sites [expr {round(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source $platform/openRoad/make_tracks.tcl

# Tiles
set row_width [expr {4 * $tile_width + 3 * $channel_x}]
set x0 [expr {round(($die_width - $row_width) / 2.0 / $column_step) * $column_step}]
set y0 [expr {$core_margin + $south_rows * $row_height}]
set y $y0
foreach row $tile_rows {
    set x $x0
    foreach name $row {
        set inst [$block findInst $name]
        $inst setOrient R0
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "%s at %.3f %.3f R0" $name $x $y]
        set x [expr {$x + $tile_width + $channel_x}]
    }
    set y [expr {$y + $tile_height + $channel_y}]
}
puts [format "die %.3f x %.3f um, channels %.3f and %.3f um, strips %.2f and %.2f um" $die_width $die_height \
    $channel_x $channel_y [expr {$south_rows * $row_height}] [expr {$north_rows * $row_height}]]

# Taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $tile_halo -halo_width_y $tile_halo -tap_prefix TAP_ -endcap_prefix ENDCAP_

# Column channels
# The channel rows are removed except at the trunk's middle buffers, because repair buffers placed
# there drew their nets up and down the channels.
source flow/top/channels.tcl
set removed 0
foreach box [closed_channels] {
    lassign $box left bottom right top
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] >= $left && [$row_box xMax] <= $right && [$row_box yMin] >= $bottom && [$row_box yMax] <= $top} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    foreach inst [$block getInsts] {
        if {![string match TAP* [[$inst getMaster] getName]]} continue
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] >= $left && [$inst_box xMax] <= $right && [$inst_box yMin] >= $bottom && [$inst_box yMax] <= $top} {
            odb::dbInst_destroy $inst
        }
    }
}
puts "column channels: $removed rows removed"

# Pins
# The pin placer follows the netlist, so a changed RTL moves pins. Each grade takes its
# released places from a table instead, which keeps the abstract that chips were planned with.
if {[info exists pin_table]} {
    set in [open $pin_table]
    set placed 0
    foreach line [split [string trim [read $in]] \n] {
        if {[string match #* $line]} continue
        lassign $line name layer x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr placed
    }
    close $in
    set ports 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
    }
    if {$placed != $ports} { error "floorplan: $pin_table places $placed pins of $ports ports" }
    puts "pins: $placed placed from $pin_table"
} else {
    foreach {side patterns} [list bottom $south_pins top $north_pins left $west_pins right $east_pins] {
        set_io_pin_constraint -pin_names [lmap port [get_ports $patterns] {get_name $port}] -region $side:*
    }
    set x [expr {$die_width / 2.0}]
    foreach name $south_centre_pins {
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + 1.0}]
    }
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $::env(OUT_DB)
