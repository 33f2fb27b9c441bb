# rxdsp global placement

source $::env(FLOW_SETTINGS)
source flow/common/kit.tcl
read_liberty $::env(VIEWS)/rxdsp_tile_$corner.lib
read_db $::env(IN_DB)
read_sdc constraints/rxdsp.sdc
source flow/common/parasitics.tcl
source flow/common/scan.tcl

# Row channel
# Kept at low density, because the buses to the tile pins use every horizontal layer there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set south_box [[$block findInst [lindex $tile_rows 0 0]] getBBox]
set north_box [[$block findInst [lindex $tile_rows 1 0]] getBBox]
set tile_bottom [$south_box yMin]
set row_channel [odb::dbBlockage_create $block [$core xMin] [$south_box yMax] [$core xMax] [$north_box yMin]]
$row_channel setMaxDensity $row_channel_density

global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $row_channel

# North tile feeds
# Each feed gets its own buffer under the south tile and is kept from repair, because repair ran
# these buses as buffer chains along the full row channel.
set feed_master [[ord::get_db] findMaster $feed_buffer]
set feed_y [expr {$tile_bottom - round($feed_drop * $dbu)}]
set feeds 0
foreach name [lindex $tile_rows 1] {
    set tile [$block findInst $name]
    set edge [[$tile getBBox] yMin]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]] || [[$iterm getBBox] yMin] != $edge} continue
        set pin [string map {[ _ ] ""} [[$iterm getMTerm] getName]]
        set buffer [odb::dbInst_create $block $feed_master ${name}_${pin}_feed]
        set feed [odb::dbNet_create $block ${name}_${pin}_fed]
        $iterm disconnect
        $iterm connect $feed
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin isInputSignal]} { $buffer_pin connect $net }
            if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $feed }
        }
        set box [$iterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $feed_y
        $buffer setPlacementStatus PLACED
        $feed setDoNotTouch 1
        incr feeds
    }
}
puts "north tile feeds: $feeds"

# Scan chains
# No chain mixes clocks. Chain 35 holds the hclk fabric flops.
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_source $inst] $inst
    }
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $scan_clocks]]} {
    error "scan flops on clocks [dict keys $domains], expected [dict keys $scan_clocks]"
}
set chain $scan_first_chain
dict for {clock count} $scan_clocks {
    foreach order [scan_chain_order [dict get $domains $clock] $count $scan_row_height] {
        foreach inst $order {
            foreach pattern $scan_skip {
                if {[string match $pattern [$inst getName]]} { error "synchronizer flop [$inst getName] on a chain" }
            }
        }
        stitch_scan_chain $order scan_in\[$chain\] scan_out\[$chain\] $scan_port_buffer
        puts "scan chain $chain on $clock: [llength $order] flops"
        incr chain
    }
}

write_db $::env(OUT_DB)
