set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Liberty views, LVT first: the slow corner alone (or CORNER), or each of
# CORNERS in a session that repairs several
set names {SS slow TT typical FF fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
} else {
  set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
set corner [lindex $corners 0]
foreach view_corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${view_corner}_nldm_220122.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${view_corner}_nldm_211120.lib.gz
    read_liberty {*}$scene $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${view_corner}_nldm_220123.lib
  }
  read_liberty {*}$scene $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$scene $platform/lib/NLDM/fakeram_256x64.lib
  if {[info exists ::env(PARTITION_BUDGET_VIEWS)]} {
    set view $::env(PARTITION_BUDGET_VIEWS)_[dict get $names $view_corner]
    read_liberty {*}$scene -min ${view}_min.lib
    read_liberty {*}$scene -max ${view}_max.lib
  } elseif {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty {*}$scene $::env(PARTITION_VIEWS)_[dict get $names $view_corner].lib
  }
}

# Steps that only some layout tools offer come from the tool's hook file.
# Without one the tree is built plainly, extraction goes through SPEF and
# the other steps are left out.
proc build_clock_tree {max_skew max_slew} {
  clock_tree_synthesis -apply_ndr half
}
proc layout_settings {} {}
proc even_clock_tree {max_skew} {}
proc repair_routed {setup_margin hold_margin rules} {}
proc check_routes {reports} {}
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
  set spef [file join $::env(REPORTS) extracted.spef]
  write_spef $spef
  read_spef $spef
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc read_physical {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  if {[info exists ::env(PARTITION_LEF)]} {
    read_lef $::env(PARTITION_LEF)
  }
}

# Constraints, wires and cell choices for every stage once the design is
# loaded. scan_en is left free here so that shift paths are repaired too;
# sign-off holds it by case analysis.
proc read_constraints {} {
  set platform $::env(PLATFORM_DIR)
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]

  # scan_en changes between shift and capture at the tester's pace, so its
  # setup counts over ten func periods, as in shift; hold stays at the edge
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]

  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  }

  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* *DFF*_SL}
  layout_settings
}
