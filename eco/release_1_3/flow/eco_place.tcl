source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source $::env(ECO_HOOKS)
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints
file mkdir $::env(REPORTS)

# Every cell of the routed design is held in its site while the change
# goes in, so new cells take free sites beside their registers.
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
take_netlist $::env(ECO_NETLIST)

# Repair reaches only the nets of new cells: every other net and every
# start cell is held as it is.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $start_cells]}] new cells, [dict size $touched] nets touched"

estimate_parasitics -global_routing
eco_repair_settings
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_vt_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/eco_congestion.rpt

# the start cells and nets are released again, and the new cells listed
# for the routed repair
set listing [open [file rootname $::env(DB_OUT)].cells w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $start_cells $name]
  } else {
    puts $listing $name
  }
}
close $listing
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

estimate_parasitics -global_routing
stage_reports eco_groute
write_db $::env(DB_OUT)
