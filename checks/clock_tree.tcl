# clock insertion and skew through both levels, every partition copy as
# its own routed netlist
set corner $::env(CORNER)
set part_dir $::env(PART_DIR)
set top_dir $::env(TOP_DIR)
set platform $::env(PLATFORM_DIR)/lib/NLDM

set instances {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend instances u_part$index
}

# every input before the first read, so a missing one fails at once
set inputs [list $part_dir/layout/final.v $top_dir/layout/final.v $top_dir/parasitics/$corner.spef \
  $part_dir/parasitics/$corner.spef $::env(TOP_SDC)]
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL clock tree $corner: no file $input"
    exit 1
  }
}

# libraries of the corner
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "FAIL clock tree $corner: no library $group $vt"
      exit 1
    }
    # the platform holds a later copy of one view, so take the oldest release
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram_256x64.lib

# both levels, linked flat
read_verilog $part_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design zigzag_teq

# parasitics of the top and of each copy
read_spef $top_dir/parasitics/$corner.spef
foreach instance $instances {
  read_spef -path $instance $part_dir/parasitics/$corner.spef
}

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Sinks are taken from the netlist, not from the clock network, so a
# register that the tree misses is still counted and then fails below.
# Clock gates are sequential cells too, but they belong to the tree.
set sink_cells [get_cells -hierarchical -quiet -filter "is_sequential == 1 && is_clock_gate == 0" *]
set sram_cells [get_cells -hierarchical -quiet -filter "is_memory == 1" *]
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}

foreach group [list top {*}$instances] {
  dict set ranges $group {}
  foreach kind {flops latches srams} {
    dict set counts $group $kind 0
  }
}

# The derated spread is printed for reference. The targets are judged on
# nominal arrivals, because on-chip variation is carried by the derates of
# the timing checks, with the common part of the tree credited there.
set derated_late -1e30
set derated_early 1e30
foreach pin [get_pins -quiet -of_objects [concat $sink_cells $sram_cells] -filter "is_register_clock == 1"] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6 && abs($early) < 1e6} {
    set derated_late [expr {max($derated_late, $late)}]
    set derated_early [expr {min($derated_early, $early)}]
  }
}
unset_timing_derate

set unclocked {}
set late_max -1e30
set early_min 1e30
foreach cell [concat $sink_cells $sram_cells] {
  set name [get_full_name $cell]
  set group top
  if {[regexp {^(u_part[0-7])/} $name -> instance]} {
    set group $instance
  }
  if {[get_property $cell is_memory]} {
    set kind srams
  } elseif {[dict exists $latches $name]} {
    set kind latches
  } else {
    set kind flops
  }
  set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] != 1} {
    puts "FAIL clock tree $corner: $name has [llength $clock_pins] clock pins"
    exit 1
  }
  dict set counts $group $kind [expr {[dict get $counts $group $kind] + 1}]

  # a pin that clk does not reach keeps a data arrival from the port, so
  # the clock itself is what marks it as clocked
  set pin [lindex $clock_pins 0]
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if {"clk" ni $names} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set late_max [expr {max($late_max, $late)}]
  set early_min [expr {min($early_min, $early)}]
  set range [dict get $ranges $group]
  if {$range eq {}} {
    set range [list $early $late $late]
  } else {
    lassign $range low high low_late
    set range [list [expr {min($low, $early)}] [expr {max($high, $late)}] [expr {min($low_late, $late)}]]
  }
  dict set ranges $group $range
}

# sinks by instance
set status pass
set total 0
foreach group [dict keys $counts] {
  set flops [dict get $counts $group flops]
  set latch_count [dict get $counts $group latches]
  set srams [dict get $counts $group srams]
  incr total [expr {$flops + $latch_count + $srams}]
  set range [dict get $ranges $group]
  if {$range eq {}} {
    set text "no clocked sink"
  } else {
    lassign $range low high low_late
    set text [format "early from %.1f, late %.1f to %.1f" $low $low_late $high]
  }
  puts [format "sinks %s %-7s flops %5d latches %2d srams %d  %s" $corner $group $flops $latch_count $srams $text]
  if {$group ne "top" && $flops + $latch_count == 0} {
    puts "FAIL clock tree $corner: $group has no registers"
    set status FAIL
  }
  if {$group ne "top" && $srams == 0} {
    puts "FAIL clock tree $corner: $group has no SRAM"
    set status FAIL
  }
}

# every copy holds the same netlist, so its counts must match u_part0's
foreach instance $instances {
  if {[dict get $counts $instance] ne [dict get $counts u_part0]} {
    puts "FAIL clock tree $corner: $instance sinks differ from u_part0"
    set status FAIL
  }
}

foreach pin [lrange $unclocked 0 9] {
  puts "unclocked $corner $pin"
}
if {[llength $unclocked] > 0} {
  puts "FAIL clock tree $corner: [llength $unclocked] sinks without a clk arrival"
  set status FAIL
}
if {$total == 0 || $total == [llength $unclocked]} {
  puts "FAIL clock tree $corner: no clocked sink"
  exit 1
}

# skew is the latest arrival less the earliest, both nominal
set insertion_limit 650.0
set skew_limit 120.0
set insertion $late_max
set skew [expr {$late_max - $early_min}]
set derated_skew [expr {$derated_late - $derated_early}]
puts [format "clock tree %s sinks %d arrival %.1f to %.1f insertion %.1f skew %.1f derated skew %.1f" \
  $corner $total $early_min $late_max $insertion $skew $derated_skew]
if {$insertion > $insertion_limit} {
  puts [format "FAIL clock tree %s: insertion %.1f ps over %.0f" $corner $insertion $insertion_limit]
  set status FAIL
}
if {$skew > $skew_limit} {
  puts [format "FAIL clock tree %s: skew %.1f ps over %.0f" $corner $skew $skew_limit]
  set status FAIL
}
if {$status ne "pass"} {
  exit 1
}
puts "pass clock tree $corner"
