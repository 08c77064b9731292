# laypnr's own steps and options, under the names that the layout scripts
# call

proc build_clock_tree {max_skew max_slew} {
  clock_tree_synthesis -max_skew $max_skew -max_slew $max_slew -apply_ndr half
}

proc even_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

proc repair_routed {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

proc check_routes {reports} {
  detailed_route -check_only -output_drc $reports/route_check.rpt
  check_wiring > $reports/route_wiring.rpt
}

proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# laypnr buffers nets into and over hardened blocks against crosstalk,
# which no limit asks for; at the top that took 15,500 buffers on global
# routes and left the spine overflowed
proc layout_settings {} {
  set_signoff_parts -noise_cures 0
}
