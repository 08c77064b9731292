source constraints/zigzag_teq.sdc

# 300 ps more through the root buffers of u_part5's own tree
foreach root [get_pins -of_objects [get_nets u_part5/clk] -filter "direction == input && is_hierarchical == 0"] {
  set root_out [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == output"]
  set_assigned_delay -cell -from $root -to $root_out 300
}
