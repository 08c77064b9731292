# laypnr's own step for an ECO: the routed design takes on the new netlist,
# keeping every cell and wire that still serves. Repair is left to the
# stage, which limits it to the nets that the change touched.
proc take_netlist {netlist} {
  update_layout -skip_repair $netlist
}

# Repair goes by the worst end, and the routed design's own ends read
# slower on global routes than they are. Closing every reachable end takes
# the change's own ends to the margin.
proc eco_repair_settings {} {
  set_opt_config -close_reachable 1
}
