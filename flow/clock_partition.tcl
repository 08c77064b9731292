source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/reports.tcl
read_db $::env(DB_IN)
read_constraints

# tree from the north-edge clk pin, built on the slow corner so that the
# clock pins keep their slew at typical too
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
