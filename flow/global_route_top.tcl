source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints

file mkdir $::env(REPORTS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

# Every overflowing edge of the top ran along x in the spine, where only M2,
# M4 and M6 run that way. M4 and M6 carry no cell pins and their straps are
# counted as blockages already, so they hold back a tenth of their tracks.
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10
global_route -congestion_report_file $::env(REPORTS)/groute_congestion.rpt -verbose

# Setup is repaired on the routes. Hold waits for extracted wires: on global
# routes the tree reads up to 30 ps later against the partitions' pins than
# it comes out routed, and hold repaired here padded paths that the routed
# design holds without.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0 -skip_vt_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/groute_congestion.rpt

# ASAP7's LEF has no antenna rules, so this only confirms that none apply
repair_antennas -ratio_margin 30
check_antennas -report_file $::env(REPORTS)/groute_antennas.rpt

estimate_parasitics -global_routing
stage_reports groute

write_db $::env(DB_OUT)
