# Synthesis of one level for ASAP7 at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
set platform $::env(PLATFORM_DIR)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Libraries
set libs {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty {*}$libs
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Cells kept out
# Flops must have an SDFH twin for the scan swap in layout, so DFFHQx4 (Q only) and the
# falling-edge, set-reset and scan flops are barred. The thin xp cells crowd pin access,
# except the HB delay cells, which hold repair needs at the SRAM pins.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}

# Sources
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)

# Ties and port buffers
# Each constant output gets its own tie cell, so that stitching a scan chain can replace it alone.
set_tie_cells -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# Registers
# Registers keep their names and polarity so that the sign-off RTL check and the scan swap can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Layout estimate
# Port budgets count from the mean clock arrival at the registers, so the tree's insertion
# cancels. With the default tree depth the ports looked 130 ps short, which relaxed the whole
# clock. At the default leak price about half of the cells came out SLVT, and a price of 0.1
# leaves room under the 35% bar for the repairs in layout. Port buffers are plain buffers,
# not the smallest cell, which is a delay cell.
set_layout_estimate -figures {latency 0 leak_price 0.1 input_buffer BUFx2_ASAP7_75t_R output_buffer BUFx2_ASAP7_75t_R}

synthesize -stages $reports/stages

# Results
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate > $reports/estimate.txt
write_register_record $reports/registers.tsv
write_netlist $out
