source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints

file mkdir $::env(REPORTS)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1

# setup and hold on extracted wires, each round routed again
set_extraction_rules_file $platform/rcx_patterns.rules
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
repair_routed $setup_margin $::env(HOLD_MARGIN) $platform/rcx_patterns.rules

check_routes $::env(REPORTS)
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt

write_db $::env(DB_OUT)
