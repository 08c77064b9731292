# the top's own steps

# latencies set on register clock pins are built as skew and then removed
proc build_clock_tree_to_latencies {max_skew max_slew} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -apply_ndr half -latency_as_skew
}

# one pass of hold repair on the extracted wires at hand, padding only the
# ends that miss the margin
proc repair_hold_extracted {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}


# setup repair in rounds on extracted wires, each round routed again; hold
# is left to repair_hold_extracted
proc repair_routed_setup {setup_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold -extract_args [list -ext_model_file $rules]
}

# laypnr times the inputs of a gate that one net drives as switching
# together, and the sign-off timer takes each arc alone; on release 1.4's
# top that made an OA332x1 9 ps slower in laypnr
proc time_inputs_apart {} {
  set_joint_inputs 0
}
