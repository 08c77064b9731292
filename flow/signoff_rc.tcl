# Routed timing of the top reads the sign-off command's extraction: the
# design goes out as DEF to OpenROAD's extractor, with the via resistances,
# and its SPEF comes back for every corner (Zigzag-TEQ run record, section
# Correlation with sign-off).
set ::flow_dir [file dirname [info script]]
proc extract_as_signoff {rules} {
  set platform $::env(PLATFORM_DIR)
  set folder [file join $::env(REPORTS) extraction]
  file mkdir $folder
  write_def $folder/routed.def
  set ::env(EXTRACT_LEFS) [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef \
    $::env(PARTITION_LEF)]
  set ::env(EXTRACT_DEF) $folder/routed.def
  set ::env(EXTRACT_RULES) $rules
  set ::env(EXTRACT_SPEF) $folder/routed.spef
  exec openroad -no_splash -threads $::env(THREADS) -exit $::flow_dir/extract_rc.tcl > $folder/extract.log 2>@1
  read_spef $folder/routed.spef
}
