# parasitics of a trial's DEF, extracted as the sign-off command does
set platform $::env(PLATFORM_DIR)
set out $::env(OUT)
foreach lef [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef \
    $::env(PARTITION_LEF)] {
  read_lef $lef
}
read_def $out/layout/final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/parasitics/SS.spef
foreach corner {TT FF} {
  file copy -force $out/parasitics/SS.spef $out/parasitics/$corner.spef
}
