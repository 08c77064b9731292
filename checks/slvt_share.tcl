set level $::env(LEVEL)
set def $::env(DEF)
set results [open $::env(RESULTS) w]

proc report {line} {
  puts $line
  puts $::results $line
  close $::results
}

set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram_256x128.lef fakeram_256x64.lef} {
  read_lef $platform/lef/$lef
}
if {$level eq "zigzag_teq"} {
  if {![file exists $::env(PARTITION_LEF)]} {
    report "FAIL slvt_share no partition abstract $::env(PARTITION_LEF) limit 32%"
    exit 1
  }
  read_lef $::env(PARTITION_LEF)
}
if {[catch {read_def $def} message] || [ord::get_db_block] eq "NULL" || [[ord::get_db_block] getName] ne $level} {
  report "FAIL slvt_share $def not read as $level ([lindex [split $message \n] 0]) limit 32%"
  exit 1
}

# Taps, fillers and end caps carry no logic and are left out.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {!$cells} {
  report "FAIL slvt_share no standard cells in $def limit 32%"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set value [format "%s %.1f%% (%d SLVT of %d cells)" $level $share $slvt $cells]
if {$share > 32.0} {
  report "FAIL slvt_share $value limit 32%"
  exit 1
}
report "pass slvt_share $value"
