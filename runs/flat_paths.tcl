set corner $::env(CORNER)
set part_dir $::env(PART_DIR)
set top_dir $::env(TOP_DIR)
set results $::env(RESULTS)
set ports [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : {}}]
set library $::env(PLATFORM_DIR)/lib/NLDM

set inputs [list $part_dir/layout/final.v $top_dir/layout/final.v $part_dir/parasitics/$corner.spef \
  $top_dir/parasitics/$corner.spef $::env(TOP_SDC)]
foreach input $inputs {
  if {![file readable $input]} {
    puts "FAIL flat paths $corner: no file $input"
    exit 1
  }
}

# both levels linked flat, with the clock tree check's libraries
foreach vt {LVT SLVT RVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeram_256x64.lib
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

set out [open $results w]
puts $out "# flat timing of both levels at $corner, func, written by runs/flat_paths.tcl"

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# Points of one reported path as {pin cell delay time}, each pin once.
# Stops at the first point past the pin named, if any.
proc path_points {arguments {last {}}} {
  sta::redirect_string_begin
  report_checks {*}$arguments -format full_clock_expanded -fields {input_pin} -digits 1
  set text [sta::redirect_string_end]
  set points {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      lappend points [list $pin $cell $delay $time]
      if {$pin eq $last} {
        break
      }
    } elseif {[string match "*data arrival time*" $line]} {
      break
    }
  }
  return $points
}

proc tree_of {pin} {
  if {[regexp {^u_part[0-7]/} $pin]} {
    return partition
  }
  if {[string match clock_pins_* $pin]} {
    return pins
  }
  return top
}

# Least delays as the port budget check reads them: earliest arrival at the
# leaf behind the port, from the copy's mean early register clock arrival,
# derates on. The top's hold buffers on the earliest path are listed.
foreach port $ports {
  set instance [lindex [split $port /] 0]
  set sum 0.0
  set registers 0
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set name [get_full_name $pin]
    if {![string match $instance/* $name] || [get_property [get_property $pin instance] is_memory]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    incr registers
  }
  if {$registers == 0} {
    puts "FAIL flat paths $corner: no register in $instance"
    exit 1
  }
  set reference [expr {$sum / $registers}]
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $port]]
  set leaves [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $leaves] == 0} {
    puts "FAIL flat paths $corner: no leaf behind $port"
    exit 1
  }
  set earliest 1e30
  foreach leaf $leaves {
    foreach edge {rise fall} {
      set arrival [get_property $leaf arrival_min_$edge]
      if {[timed $arrival] && $arrival < $earliest} {
        set earliest $arrival
        set first_leaf $leaf
      }
    }
  }
  set leaf_name [get_full_name $first_leaf]
  set points [path_points [list -path_delay min -through $first_leaf] $leaf_name]
  set buffers {}
  set buffer_delay 0.0
  set start {}
  foreach point $points {
    lassign $point pin cell delay time
    if {$start eq {} && [regexp {/(QN?|Q)$} $pin]} {
      set start $pin
      set output_time $time
      set clock_time $clock_before
    }
    set clock_before $time
    if {[regexp {^(hold[0-9]+)/Y$} $pin -> buffer]} {
      lappend buffers "$buffer $cell [format %.1f $delay]"
      set buffer_delay [expr {$buffer_delay + $delay}]
    }
    set leaf_time $time
  }
  if {$start eq {} || [lindex $points end 0] ne $leaf_name} {
    puts "FAIL flat paths $corner: no register path to $leaf_name ([lindex $points end])"
    exit 1
  }
  puts $out ""
  puts $out [format "least delay %s: leaf %s early %.1f, reference %.1f (%d registers), least delay %.1f ps" \
    $port $leaf_name $earliest $reference $registers [expr {$earliest - $reference}]]
  puts $out [format "  path from %s: clock %.1f (%+.1f on the reference), output %+.1f, to the leaf %+.1f, at %.1f" \
    $start $clock_time [expr {$clock_time - $reference}] [expr {$output_time - $clock_time}] \
    [expr {$leaf_time - $output_time}] $leaf_time]
  puts $out [format "  top hold buffers on it: %d, %.1f ps" [llength $buffers] $buffer_delay]
  foreach buffer $buffers {
    puts $out "    $buffer"
  }
}

# Each output's earliest path into the top, with the clocks at both ends
# and the top's hold buffers on it
set outputs [expr {[info exists ::env(OUTPUTS)] ? $::env(OUTPUTS) : {}}]
foreach port $outputs {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $port]]
  set leaf [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $leaf] != 1} {
    puts "FAIL flat paths $corner: no single driver behind $port"
    exit 1
  }
  set path_end [lindex [find_timing_paths -path_delay min -through $leaf] 0]
  if {$path_end eq {}} {
    puts "FAIL flat paths $corner: no path through $port"
    exit 1
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set points [path_points [list -path_delay min -through $leaf]]
  set buffers 0
  set buffer_delay 0.0
  set start {}
  foreach point $points {
    lassign $point pin cell delay time
    if {$start eq {} && [regexp {/(QN?|Q)$} $pin]} {
      set start $pin
      set launch $clock_before
    }
    set clock_before $time
    if {[regexp {^hold[0-9]+/Y$} $pin]} {
      incr buffers
      set buffer_delay [expr {$buffer_delay + $delay}]
    }
  }
  if {$start eq {}} {
    puts "FAIL flat paths $corner: no register launches through $port"
    exit 1
  }
  set end [lindex $points end 0]
  set end_pin [get_pins [string map {[ \\[ ] \\]} $end]]
  set end_clock [get_pins -of_objects [get_property $end_pin instance] -filter "is_register_clock == 1"]
  set capture [get_property $end_clock arrival_max_rise]
  puts $out ""
  puts $out [format "output %s: from %s, clock %.1f, to %s, clock %.1f (%+.1f), hold slack %.1f ps" \
    $port $start $launch $end $capture [expr {$capture - $launch}] $slack]
  puts $out [format "  top hold buffers on it: %d, %.1f ps" $buffers $buffer_delay]
}

# Skew is read nominal, as the clock tree check judges it, over every flop,
# latch and SRAM clock pin of both levels.
unset_timing_derate
set sinks [get_cells -hierarchical -quiet -filter "is_sequential == 1 && is_clock_gate == 0" *]
set srams [get_cells -hierarchical -quiet -filter "is_memory == 1" *]
set count 0
set late_pins {}
set late_max -1e30
set early_min 1e30
foreach pin [get_pins -quiet -of_objects [concat $sinks $srams] -filter "is_register_clock == 1"] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![timed $late] || ![timed $early]} {
    continue
  }
  incr count
  lappend late_pins [list [get_full_name $pin] $late $pin]
  if {$late > $late_max} {
    set late_max $late
    set latest $pin
  }
  if {$early < $early_min} {
    set early_min $early
    set earliest $pin
  }
}
if {$count == 0} {
  puts "FAIL flat paths $corner: no clocked sink"
  exit 1
}

puts $out ""
puts $out [format "sinks %d, skew %.1f ps, earliest %.1f, latest %.1f" $count \
  [expr {$late_max - $early_min}] $early_min $late_max]

# top sinks later than every partition sink, by the cell that drives
# their clock net
set partition_late -1e30
foreach pin $late_pins {
  lassign $pin name late
  if {[string match u_part* $name]} {
    set partition_late [expr {max($partition_late, $late)}]
  }
}
set drivers {}
set later 0
foreach pin $late_pins {
  lassign $pin name late object
  if {![string match u_part* $name] && $late > $partition_late} {
    incr later
    set driver [get_pins -of_objects [get_nets -of_objects $object] -filter "direction == output"]
    dict incr drivers [get_name [get_property $driver instance]]
  }
}
puts $out [format "top sinks later than the latest partition sink (%.1f): %d, behind %d clock nets" \
  $partition_late $later [dict size $drivers]]
foreach {driver number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $drivers] 0 19] {
  puts $out [format "  %-40s %5d" $driver $number]
}
foreach {label pin delay_type} [list earliest $earliest min latest $latest max] {
  set name [get_full_name $pin]
  puts $out ""
  puts $out [format "%s sink %s (%s): early %.1f, late %.1f" $label $name \
    [get_property [get_property $pin instance] ref_name] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]]
  set points [path_points [list -path_delay $delay_type -from $pin] $name]
  if {[llength $points] == 0 || [lindex $points end 0] ne $name} {
    puts "FAIL flat paths $corner: no path launched at $name"
    exit 1
  }
  set previous 0.0
  foreach point $points {
    lassign $point point_pin cell delay time
    if {[regexp {/(Y|GCLK)$} $point_pin] || $point_pin in [list clk $name]} {
      puts $out [format "  %-10s %-48s %-22s %7.1f %7.1f" [tree_of $point_pin] $point_pin $cell \
        [expr {$time - $previous}] $time]
      set previous $time
    }
  }
}
close $out
puts "pass flat paths $corner"
