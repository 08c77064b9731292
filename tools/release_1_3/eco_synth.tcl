set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# the same libraries and barred cells as the design's synthesis
set platform $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [list \
    $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* *DFF*_SL}
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# The ECO's logic alone, as gates for the routed top, timed by the
# arrivals and requirements that its constraints give at its ports
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_RTL)
read_sdc $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/paths.rpt
write_netlist $out/synth.v
