# rxdsp global route

source $::env(FLOW_SETTINGS)
source flow/top/corners.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc constraints/rxdsp.sdc
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl
source flow/top/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $::env(REPORTS)/global_route_congestion.rpt -verbose

# Repair
# Only setup is repaired here. On global routes electrical repair buffers nets over the tiles,
# and hold repair pads tile paths that the extracted wires do not need.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin

# Power recovery
# Done here and not in the ECO, which would reroute far more nets.
proc smaller_buffer {master} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    if {![regexp {^(BUFx\w+?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} { return "" }
    set index [lsearch -exact $sizes $size]
    if {$index < 1} { return "" }
    set found [[ord::get_db] findMaster [lindex $sizes [expr {$index - 1}]]_ASAP7_75t_$vt]
    expr {$found eq "NULL" ? "" : $found}
}
if {[info exists route_power_margin]} {
    source flow/common/vt_recovery.tcl
    set boundary [boundary_cells]
    set downsized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] || [dict exists $boundary [$inst getName]]} continue
        if {[string match clk* [$inst getName]] || [string match *hold* [$inst getName]]} continue
        set cell [get_cells [$inst getName]]
        if {[clock_network_cell $cell]} continue
        set original [$inst getMaster]
        set smaller [smaller_buffer $original]
        while {$smaller ne ""} {
            $inst swapMaster $smaller
            if {[instance_setup_slack $cell 0] < $route_power_margin || ![load_slew_ok $inst]} {
                $inst swapMaster $original
                break
            }
            incr downsized
            set original $smaller
            set smaller [smaller_buffer $original]
        }
    }
    puts "global route: $downsized buffer size steps down at $route_power_margin ps of setup"
    recover_vt SL L $route_power_margin $boundary
    recover_vt L R $route_power_margin $boundary
}
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS)/global_route_congestion_final.rpt
check_placement
estimate_parasitics -global_routing

report_stage $::env(REPORTS) global_route $corners
write_db $::env(OUT_DB)
