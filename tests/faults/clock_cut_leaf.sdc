source constraints/zigzag_teq.sdc

# the leaf buffer in front of u_part2's sample SRAM passes no clock
set sram_clock [get_pins u_part2/u_sample_store.u_sram.u_ram/clk]
set leaf [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]
set_disable_timing [get_cells -of_objects $leaf]
