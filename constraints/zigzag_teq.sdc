# mode from SIGNOFF_MODE, func by default
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk, from the lane PLL at the lower-left corner
set period [expr {$mode eq "shift" ? 10000.0 : 888.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakerams inside the partitions have a typical view only, so their
# cells get 10% either way where flat timing loads them.
set rams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $rams]} {
  set_timing_derate -early -cell_delay 0.90 $rams
  set_timing_derate -late -cell_delay 1.10 $rams
}

# Scan shift is off in func and on in shift, so each mode times only its
# own paths through the scan muxes and clock gates.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# front end, outer FEC, lane PLL and tester
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set at [at_mean_arrival clk]

# Inputs' hold counts from two references. This level's own timing takes
# the mean clock arrival over the registers that it sees, the spine's; flat
# timing of both levels takes the mean over every register, the partitions'
# too, and is harder only where the spine's mean lies after it. The tree
# puts the spine's mean before the partitions', and -15 ps covers a spine
# mean up to 17.6 ps after them (Zigzag-TEQ plan, section Constraints). It
# tightens the specification's least delay of 0; the greatest delays are as
# specified.
set input_hold_gap -15

# sample link in
set_input_delay {*}$at -max 320 [get_ports {smp_data* smp_type* smp_valid}]
set_input_delay {*}$at -min $input_hold_gap [get_ports {smp_data* smp_type* smp_valid}]

# decision link out
set_output_delay {*}$at -max 445 [get_ports {dec_data* dec_type* dec_valid}]
set_output_delay {*}$at -min 0 [get_ports {dec_data* dec_type* dec_valid}]

# Scan. The chains end in the partitions' lockup latches, which launch on
# the falling edge, so scan_out leaves the tester a tenth of the period.
set_input_delay {*}$at -max [expr {0.30 * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$at -min $input_hold_gap [get_ports {scan_en scan_in*}]
set_output_delay {*}$at -max [expr {0.10 * $period}] [get_ports scan_out*]
set_output_delay {*}$at -min 0 [get_ports scan_out*]

# rst_n is asynchronous and meets the two-flop synchroniser first. The
# bound keeps its wire to the synchroniser within one func period in
# either mode, and hold has no meaning for it.
set_max_delay 888 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
