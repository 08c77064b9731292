# mode from SIGNOFF_MODE, func by default
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk
set period [expr {$mode eq "shift" ? 10000.0 : 888.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# latency of the top's tree up to the partition's clk pin
set_clock_latency -source 250 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakerams have a typical view only, so their cells get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Scan shift is off in func and on in shift, so each mode times only its
# own paths through the scan muxes and clock gates.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# spine registers, the column's clock tap and wires outside
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports clk]
set_load 4 [all_outputs]

# Share of the period that the top takes outside each interface. Ports are
# registered on both sides, so the inside keeps the rest.
set outside(reset) 0.60
set outside(blk) 0.60
set outside(cfg) 0.60
set outside(ext) 0.60
set outside(pri) 0.60
set outside(dcs) 0.60
set outside(lms) 0.60
set outside(sts) 0.60

# The last scan register launches through a lockup latch on the falling
# edge, so scan_out leaves the outside less than half the period.
set outside(scan_in) 0.60
set outside(scan_out) 0.30

source /opt/signoff/sdc.tcl
set at [at_mean_arrival clk]

# clock, reset
set_input_delay {*}$at -max [expr {$outside(reset) * $period}] [get_ports rst_n]
set_input_delay {*}$at -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$at -max [expr {$outside(scan_in) * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$at -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$at -max [expr {$outside(scan_out) * $period}] [get_ports scan_out*]
set_output_delay {*}$at -min 0 [get_ports scan_out*]

# samples in
set_input_delay {*}$at -max [expr {$outside(blk) * $period}] [get_ports {blk_data* blk_valid blk_start blk_cwords* blk_pass2 blk_abort}]
set_input_delay {*}$at -min 0 [get_ports {blk_data* blk_valid blk_start blk_cwords* blk_pass2 blk_abort}]
set_output_delay {*}$at -max [expr {$outside(blk) * $period}] [get_ports blk_room]
set_output_delay {*}$at -min 0 [get_ports blk_room]

# configuration in
set_input_delay {*}$at -max [expr {$outside(cfg) * $period}] [get_ports cfg_*]
set_input_delay {*}$at -min 0 [get_ports cfg_*]

# extrinsics out
set_input_delay {*}$at -max [expr {$outside(ext) * $period}] [get_ports ext_gnt]
set_input_delay {*}$at -min 0 [get_ports ext_gnt]
set_output_delay {*}$at -max [expr {$outside(ext) * $period}] [get_ports {ext_req ext_data* ext_valid ext_tag*}]
set_output_delay {*}$at -min 0 [get_ports {ext_req ext_data* ext_valid ext_tag*}]

# priors in
set_input_delay {*}$at -max [expr {$outside(pri) * $period}] [get_ports pri_*]
set_input_delay {*}$at -min 0 [get_ports pri_*]

# decisions out
set_input_delay {*}$at -max [expr {$outside(dcs) * $period}] [get_ports dcs_take]
set_input_delay {*}$at -min 0 [get_ports dcs_take]
set_output_delay {*}$at -max [expr {$outside(dcs) * $period}] [get_ports {dcs_ready dcs_data* dcs_valid}]
set_output_delay {*}$at -min 0 [get_ports {dcs_ready dcs_data* dcs_valid}]

# error reports out
set_input_delay {*}$at -max [expr {$outside(lms) * $period}] [get_ports lms_ack]
set_input_delay {*}$at -min 0 [get_ports lms_ack]
set_output_delay {*}$at -max [expr {$outside(lms) * $period}] [get_ports {lms_valid lms_data*}]
set_output_delay {*}$at -min 0 [get_ports {lms_valid lms_data*}]

# status out
set_output_delay {*}$at -max [expr {$outside(sts) * $period}] [get_ports sts_*]
set_output_delay {*}$at -min 0 [get_ports sts_*]
