source [file dirname [info script]]/setup.tcl
read_db $::env(DB_IN)
read_constraints

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channels have rails and M5/M6 straps as in the partitions.
# M7 runs up over the whole die and meets the partitions' M6 pins. M8
# and M9 carry the supply across the die from the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The rails join each M5 strap through a V2-V4 stack whose M4 pad takes a
# horizontal track at every rail. VDD and VSS straps stand 2.7 um apart so
# that no gcell column loses the track at both rails; paired straps made
# those columns the narrowest edges across the spine's centre.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps repeat 16 times a partition pitch, so that every column's clk
# pins stand midway between two pairs and the pin tree's M7 wires find the
# same neighbours in each column. At 10.8 um a VSS strap covered column 2's
# pin x and pushed its tap net aside, which put those pins 3 ps late.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_pitch [expr {([lindex [[$block findInst u_part2] getLocation] 0] - [lindex [[$block findInst u_part0] getLocation] 0]) \
  / double($dbu)}]
set strap_pitch [expr {$column_pitch / 16}]
set pin_box [[[$block findInst u_part0] findITerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set strap_offset [expr {fmod($pin_x - 0.432 - $strap_pitch / 2, $strap_pitch)}]
puts [format "M7 straps: pitch %.3f um, offset %.3f um" $strap_pitch $strap_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch [format %.3f $strap_pitch] \
  -offset [format %.3f $strap_offset]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays are spaced out past the default cut pitch, which the
# deck's via spacing rules refuse
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells teq_partition
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(DB_OUT)
