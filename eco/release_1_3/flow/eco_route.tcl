source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints

# Only the nets that the change left without wires are routed again.
file mkdir $::env(REPORTS)
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1

# Setup and hold are repaired on extracted wires, and again only on the
# nets of the change's cells: the rest is held as the frozen flow left it.
set block [ord::get_db_block]
set new_cells [dict create]
foreach name [split [string trim [read [open [file rootname $::env(DB_IN)].cells]]] "\n"] {
  dict set new_cells $name 1
}
proc hold_start_design {new_cells hold} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
      $inst setDoNotTouch $hold
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net setDoNotTouch $hold
    }
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    dict set start_cells [$inst getName] 1
  }
}
set_extraction_rules_file $platform/rcx_patterns.rules
hold_start_design $new_cells 1
repair_routed $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $platform/rcx_patterns.rules
hold_start_design $new_cells 0

set listing [open [file rootname $::env(DB_OUT)].cells w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    puts $listing [$inst getName]
  }
}
close $listing

check_routes $::env(REPORTS)
check_antennas -report_file $::env(REPORTS)/eco_route_antennas.rpt
extract_for_timing $platform/rcx_patterns.rules
stage_reports eco_route
write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
