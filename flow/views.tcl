source [file dirname [info script]]/setup.tcl
read_db $::env(DB_IN)

# The abstract blocks every layer over the whole die, pins included, so
# the top's router shorts each pin that it reaches. Each obstruction is
# cut back around the pins of its layer. A signal pin's window runs from
# just below the pin to the die edge, a margin wider on each side, so the
# top reaches it from the spine and nowhere else. A supply pin's window is
# the pin itself, for the top's vias onto the straps.
proc pin_windows {margin} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set windows [dict create]
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y1 [expr {[$box yMax] / double($dbu)}]
        if {!$supply} {
          set x0 [expr {$x0 - $margin}]
          set y0 [expr {$y0 - $margin}]
          set x1 [expr {$x1 + $margin}]
          set y1 [expr {$top + $margin}]
        }
        dict lappend windows [[$box getTechLayer] getName] [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $windows
}

# one rectangle less its windows, as rectangles in horizontal bands
proc cut_windows {rect windows} {
  lassign $rect x0 y0 x1 y1
  set inside {}
  set edges [list $y0 $y1]
  foreach window $windows {
    lassign $window left bottom right top
    if {$right <= $x0 || $left >= $x1 || $top <= $y0 || $bottom >= $y1} {
      continue
    }
    lappend inside $window
    lappend edges [expr {max($bottom, $y0)}] [expr {min($top, $y1)}]
  }
  set edges [lsort -real -unique $edges]
  set inside [lsort -real -index 0 $inside]
  set pieces {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set low [lindex $edges $i]
    set high [lindex $edges [expr {$i + 1}]]
    set x $x0
    foreach window $inside {
      lassign $window left bottom right top
      if {$bottom > $low || $top < $high} {
        continue
      }
      if {$left > $x} {
        lappend pieces [list $x $low [expr {min($left, $x1)}] $high]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $x1} {
      lappend pieces [list $x $low $x1 $high]
    }
  }
  return $pieces
}

proc open_pins {file margin} {
  set windows [pin_windows $margin]
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set out {}
  set layer ""
  set obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend out $line
      continue
    }
    if {!$obstruction || ![dict exists $windows $layer] ||
        ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      lappend out $line
      continue
    }
    foreach piece [cut_windows [list $x0 $y0 $x1 $y1] [dict get $windows $layer]] {
      lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$piece]
    }
  }
  set file_out [open $file w]
  puts -nonewline $file_out [join $out \n]
  close $file_out
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  open_pins $::env(OUT) 0.1
  exit
}

# one corner a session, from extracted wires and the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_extraction_rules_file $platform/rcx_patterns.rules
extract_for_timing $platform/rcx_patterns.rules
write_timing_model -library_name teq_partition_[string tolower $corner] $::env(OUT)

# mean clock arrival at the registers behind the clk pin's first loads, as
# the port budget check measures it at the top, for the budget views
set_propagated_clock [all_clocks]
set sums {0.0 0.0}
set registers 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {[get_property [get_property $pin instance] is_memory]} {
    continue
  }
  set sums [list [expr {[lindex $sums 0] + [get_property $pin arrival_min_rise]}] \
    [expr {[lindex $sums 1] + [get_property $pin arrival_max_rise]}]]
  incr registers
}
set first_early 1e30
set first_late -1e30
foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set first_early [expr {min($first_early, [get_property $load arrival_min_rise])}]
  set first_late [expr {max($first_late, [get_property $load arrival_max_rise])}]
}
if {$registers == 0 || $first_late < 0} {
  error "no clocked register or no load on clk"
}
set insertion [open [file rootname $::env(OUT)].insertion w]
puts $insertion [format "early %.1f late %.1f" [expr {[lindex $sums 0] / $registers - $first_early}] \
  [expr {[lindex $sums 1] / $registers - $first_late}]]
close $insertion
