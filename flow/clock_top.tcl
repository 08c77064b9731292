source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(DB_IN)
read_constraints

# The floorplan's trunk and H-tree buffers are fixed, and the tree is built
# from the clk root around them. Trees on the tap nets alone (-clk_nets)
# balance each gated branch on its own and stack it under its tap, which
# put gated registers near 940 ps. From the root, gated branches are
# balanced against the rest, and the partitions' clk pins carry their own
# insertion from their timing views, so the spine registers meet the
# partitions' registers.
estimate_parasitics -placement
build_clock_tree $::env(CLOCK_SKEW) $::env(CLOCK_SLEW)
file mkdir $::env(REPORTS)
report_cts -out_file $::env(REPORTS)/cts.rpt

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin 0 -skip_vt_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports cts

write_db $::env(DB_OUT)
