source [file dirname [info script]]/setup.tcl
read_db $::env(DB_IN)

# The abstract blocks every layer over the whole die, pins included, so
# the top's router shorts each pin that it reaches. The obstruction is cut
# back around each pin on its own layer, as far as the pin reaches into
# the die and a spacing beyond it.
proc open_pins {file margin} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set windows [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend windows [[$box getTechLayer] getName] [list \
          [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
          [expr {[$box xMax] / double($dbu) + $margin}]]
      }
    }
  }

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
    # pins sit on the north edge: full width up to the lowest window,
    # then the gaps between windows up to the top
    set spans [lsort -real -index 0 [dict get $windows $layer]]
    set low [tcl::mathfunc::min {*}[lmap span $spans { lindex $span 1 }]]
    lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $low]
    set x $x0
    foreach span $spans {
      lassign $span left bottom right
      if {$left > $x} {
        lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $low $left $y1]
      }
      set x [expr {max($x, $right)}]
    }
    if {$x < $x1} {
      lappend out [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $low $x1 $y1]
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
