# The logic sits between registers of the routed top's status unit, timed
# here against a virtual clock of the top's period. Register outputs reach
# it up to 350 ps into the cycle: about 150 ps of clock-to-output and the
# buffers already on those nets, and up to 100 ps that their clock leaves
# later than the counters' clock. The old next counts come out of the
# counters' incrementers.
create_clock -name clk -period 888
set_input_delay 350 -clock clk [all_inputs]
set_input_delay 450 -clock clk [get_ports {count_old* waiting_old* reply_valid_old}]
set_output_delay 47 -clock clk [all_outputs]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
