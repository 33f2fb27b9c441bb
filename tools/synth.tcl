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
# Flops without an SDFH twin for the scan swap are barred, and so are the thin xp cells, which
# crowd pin access. The HB delay cells stay, because hold repair needs them at the SRAM pins.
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
# One tie cell per constant output, so scan stitching can replace each alone.
set_tie_cells -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# Registers
# Names and polarity are kept for the RTL check and the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Layout estimate
# Latency is 0 because the port budgets count from the mean register arrival, where the default
# made the ports look 130 ps short. A leak price of 0.1 keeps SLVT cells well under the 35% bar.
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
