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

# Latency of the top's tree up to the clk pin, bracketing all eight places
# at each corner. A port delay with a reference pin gets no common-path
# credit for the bracket, so its width is charged to every port path. The
# layout flow loads SS and FF in one session and takes the SS bracket, the
# widest of the three.
set corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set corner $::env(SIGNOFF_CORNER)
}
set source_early(SS) 305
set source_late(SS) 360
set source_early(TT) 240
set source_late(TT) 285
set source_early(FF) 205
set source_late(FF) 240
if {![info exists source_early($corner)]} {
  error "no clock latency for corner $corner"
}

# Before the tree the clock is ideal and no path gets common-path credit,
# so a bracket would be charged to every register path. The late value
# stands alone until the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_clock_latency -source -early $source_early($corner) [get_clocks clk]
  set_clock_latency -source -late $source_late($corner) [get_clocks clk]
} else {
  set_clock_latency -source $source_late($corner) [get_clocks clk]
}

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

# Share of the period that the top takes outside each interface, and its
# least delay outside in ps, revised once from flat timing of run R2: the
# worst of the eight places plus 3% of the period, and less 10 ps for hold.
# A shorter partition tree moves input shares up, so inputs take a further
# 2%. Output least delays move down with it, but the top's tree is balanced
# to the partition's insertion and gives that back.
set outside(reset,in) 0.255
set outside(blk,in) 0.555
set outside(blk,out) 0.430
set outside(cfg,in) 0.520
set outside(ext,in) 0.280
set outside(ext,out) 0.395
set outside(pri,in) 0.370
set outside(dcs,in) 0.305
set outside(dcs,out) 0.490
set outside(lms,in) 0.260
set outside(lms,out) 0.380
set outside(sts,out) 0.470
set outside(scan_in,in) 0.315

set least(reset,in) 37
set least(blk,in) 37
set least(blk,out) 18
set least(cfg,in) 44
set least(ext,in) 38
set least(ext,out) 5
set least(pri,in) 26
set least(dcs,in) 33
set least(dcs,out) 8
set least(lms,in) 36
set least(lms,out) 4
set least(sts,out) 10
set least(scan_in,in) 38

# The last scan register launches through a lockup latch on the falling
# edge, so the latch and its port buffer have only the half period less
# the top's share. The next chain register of the lower row sits right
# beside the pin, so the hold margin takes that delay below zero.
set outside(scan_out,out) 0.235
set least(scan_out,out) -7

source /opt/signoff/sdc.tcl
set at [at_mean_arrival clk]

# reset
set_input_delay {*}$at -max [expr {$outside(reset,in) * $period}] [get_ports rst_n]
set_input_delay {*}$at -min $least(reset,in) [get_ports rst_n]

# scan
set_input_delay {*}$at -max [expr {$outside(scan_in,in) * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$at -min $least(scan_in,in) [get_ports {scan_en scan_in*}]
set_output_delay {*}$at -max [expr {$outside(scan_out,out) * $period}] [get_ports scan_out*]
set_output_delay {*}$at -min $least(scan_out,out) [get_ports scan_out*]

# samples in
set samples [get_ports {blk_data* blk_valid blk_start blk_cwords* blk_pass2 blk_abort}]
set_input_delay {*}$at -max [expr {$outside(blk,in) * $period}] $samples
set_input_delay {*}$at -min $least(blk,in) $samples
set_output_delay {*}$at -max [expr {$outside(blk,out) * $period}] [get_ports blk_room]
set_output_delay {*}$at -min $least(blk,out) [get_ports blk_room]

# configuration in
set_input_delay {*}$at -max [expr {$outside(cfg,in) * $period}] [get_ports cfg_*]
set_input_delay {*}$at -min $least(cfg,in) [get_ports cfg_*]

# extrinsics out
set extrinsics [get_ports {ext_req ext_data* ext_valid ext_tag*}]
set_input_delay {*}$at -max [expr {$outside(ext,in) * $period}] [get_ports ext_gnt]
set_input_delay {*}$at -min $least(ext,in) [get_ports ext_gnt]
set_output_delay {*}$at -max [expr {$outside(ext,out) * $period}] $extrinsics
set_output_delay {*}$at -min $least(ext,out) $extrinsics

# priors in
set_input_delay {*}$at -max [expr {$outside(pri,in) * $period}] [get_ports pri_*]
set_input_delay {*}$at -min $least(pri,in) [get_ports pri_*]

# decisions out
set decisions [get_ports {dcs_ready dcs_data* dcs_valid}]
set_input_delay {*}$at -max [expr {$outside(dcs,in) * $period}] [get_ports dcs_take]
set_input_delay {*}$at -min $least(dcs,in) [get_ports dcs_take]
set_output_delay {*}$at -max [expr {$outside(dcs,out) * $period}] $decisions
set_output_delay {*}$at -min $least(dcs,out) $decisions

# error reports out
set_input_delay {*}$at -max [expr {$outside(lms,in) * $period}] [get_ports lms_ack]
set_input_delay {*}$at -min $least(lms,in) [get_ports lms_ack]
set_output_delay {*}$at -max [expr {$outside(lms,out) * $period}] [get_ports {lms_valid lms_data*}]
set_output_delay {*}$at -min $least(lms,out) [get_ports {lms_valid lms_data*}]

# status out
set_output_delay {*}$at -max [expr {$outside(sts,out) * $period}] [get_ports sts_*]
set_output_delay {*}$at -min $least(sts,out) [get_ports sts_*]
