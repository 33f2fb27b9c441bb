# rxdsp global route and repair on the routed estimates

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
# Electrical repair stays at placement, with a wide slew margin for the routes to come. On
# global routes it buffered some 10,000 nets that run over the tiles. Hold stays with the
# placement estimates and the extracted wires too: global routes put the register tree's
# leaves some 60 ps late at FF, against both, and hold repair here padded about 800 paths
# from the tiles with 4,000 buffers that the extracted wires do not need.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin

# Power recovery
# A grade may set route_power_margin: repair buffers off the clock tree and off the paths through
# the top's ports step down in size, and then cells move to a slower Vt, wherever every path
# through them keeps that much setup slack on the global routes. The ECO stage repairs what the
# extracted wires then miss. Done in the ECO instead, it routed 13,000 nets again and left four
# paths 11 ps short of setup (run L10).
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
