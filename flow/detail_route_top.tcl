source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/signoff_rc.tcl
source $::env(TOP_HOOKS)
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints
time_inputs_apart

file mkdir $::env(REPORTS)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1

# Hold is repaired on extracted wires alone, in one pass that pads only
# the ends that miss, and the new cells are routed. The kit's hold buffers
# give several times a small buffer's delay for their area, so the repair
# may take them at the top. Repair in rounds with rerouting padded the
# partitions' outputs by three times what one pass on the same wires asks
# (Zigzag-TEQ run record, section Hold repair), so the rounds close setup
# alone, and a last pass takes what they left.
proc pad_hold {} {
  extract_as_signoff $::platform/rcx_patterns.rules
  repair_hold_extracted $::env(HOLD_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/route_drc.rpt
}
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
pad_hold
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_setup $::env(SETUP_MARGIN) $platform/rcx_patterns.rules
pad_hold

check_routes $::env(REPORTS)
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt

write_db $::env(DB_OUT)
