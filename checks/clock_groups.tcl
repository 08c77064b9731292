# clock arrival by group of sinks through both levels, the partitions'
# registers and the top's groups of flow/clock_groups.tcl, against the
# windows of the clock plan
set corner $::env(CORNER)
set part_dir $::env(PART_DIR)
set top_dir $::env(TOP_DIR)
set platform $::env(PLATFORM_DIR)/lib/NLDM
set windows [expr {[info exists ::env(WINDOWS)] ? $::env(WINDOWS) : {}}]

set inputs [list $part_dir/layout/final.v $top_dir/layout/final.v $top_dir/parasitics/$corner.spef \
  $part_dir/parasitics/$corner.spef $::env(TOP_SDC)]
if {$windows ne {}} {
  lappend inputs $windows
}
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL clock groups $corner: no file $input"
    exit 1
  }
}

foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    set found [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] == 0} {
      puts "FAIL clock groups $corner: no library $group $vt"
      exit 1
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeram_256x64.lib
read_verilog $part_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design zigzag_teq
read_spef $top_dir/parasitics/$corner.spef
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_part$index $part_dir/parasitics/$corner.spef
}
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

source [file dirname [info script]]/../flow/clock_groups.tcl
set members [clock_group_members]
set group_of {}
dict for {group names} $members {
  foreach name $names {
    dict set group_of $name $group
  }
}

# nominal late arrival at every register and SRAM clock pin
set sinks [concat [get_cells -hierarchical -quiet -filter "is_sequential == 1 && is_clock_gate == 0" *] \
  [get_cells -hierarchical -quiet -filter "is_memory == 1" *]]
foreach group {partition capture launch both gated other} {
  dict set arrivals $group {}
}
set unclocked 0
foreach cell $sinks {
  set name [get_full_name $cell]
  set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $pin] != 1} {
    incr unclocked
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    incr unclocked
    continue
  }
  if {[regexp {^(u_part[0-7])/} $name -> instance]} {
    set group partition
    dict lappend instances $instance $late
  } elseif {[dict exists $group_of $name]} {
    set group [dict get $group_of $name]
  } else {
    set group other
  }
  dict lappend arrivals $group $late
}
if {$unclocked} {
  puts "FAIL clock groups $corner: $unclocked sinks without one clocked pin"
  exit 1
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# every figure counts from the mean of the partitions' registers, each
# copy's mean taken on its own
set means {}
dict for {instance values} $instances {
  lappend means [mean $values]
}
set reference [mean $means]
puts [format "reference %s partition register mean %.1f (copies %.1f to %.1f)" $corner $reference \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

set status pass
set limits {}
if {$windows ne {}} {
  set file [open $windows]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      puts "FAIL clock groups: cannot read window line '$line'"
      exit 1
    }
    lassign $line group window_corner low high
    if {$window_corner eq $corner} {
      dict set limits $group [list $low $high]
    }
  }
  close $file
}
foreach group {partition capture launch both gated other} {
  set values [dict get $arrivals $group]
  if {[llength $values] == 0} {
    puts [format "group %s %-9s sinks     0" $corner $group]
    continue
  }
  set low [expr {[tcl::mathfunc::min {*}$values] - $reference}]
  set high [expr {[tcl::mathfunc::max {*}$values] - $reference}]
  set average [expr {[mean $values] - $reference}]
  set line [format "group %s %-9s sinks %5d from %+6.1f mean %+6.1f to %+6.1f ps" $corner $group [llength $values] \
    $low $average $high]
  if {[dict exists $limits $group]} {
    lassign [dict get $limits $group] window_low window_high
    if {$low < $window_low || $high > $window_high} {
      append line [format "  FAIL window %+.1f to %+.1f" $window_low $window_high]
      set status FAIL
    } else {
      append line [format "  within %+.1f to %+.1f" $window_low $window_high]
    }
  }
  puts $line
}
if {$windows ne {} && [dict size $limits] == 0} {
  puts "FAIL clock groups $corner: no window for this corner"
  exit 1
}
if {$status ne "pass"} {
  puts "FAIL clock groups $corner: a group lies outside its window"
  exit 1
}
puts "pass clock groups $corner"
