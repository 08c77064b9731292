set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries: LVT first, so it sets the units and gives flops and clock cells
set platform $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [list \
    $platform/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $platform/fakeram_256x128.lib $platform/fakeram_256x64.lib]
read_lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef]

# Flops without a scan twin, latches and the platform's weak cells are barred.
# Scan flops come in by the flow's swap, so synthesis uses none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* *DFF*_SL}
unset_dont_use {ICGx1_ASAP7_75t_L}

# SLVT is held under its share of the cells by the price of leakage
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# design
set parameters {}
foreach pair $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $pair
}
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$parameters {*}$boxes $::env(SYNTH_RTL)

# registers stay as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/synth.v
