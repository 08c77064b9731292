source [file dirname [info script]]/setup.tcl
read_db $::env(DB_IN)
read_constraints

detailed_placement
optimize_mirroring

# what legalization took back
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_vt_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $::env(REPORTS)
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/placed_slack.rpt
report_tns -digits 1 >> $reports/placed_slack.rpt
report_worst_slack -min -digits 1 >> $reports/placed_slack.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_limits.rpt
report_design_area > $reports/placed_area.rpt
report_cell_usage > $reports/placed_cells.rpt
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set report [open $reports/placed_vt.rpt w]
puts $report [format "cells %d, LVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] [dict get $counts SL] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
close $report
report_failing_paths -format tsv -slack_max 50 -max_count 200 -file $reports/placed_worst.tsv
check_routability -report_file $reports/placed_congestion.rpt > $reports/placed_routability.rpt

# func alone, as sign-off reads it
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1 > $reports/placed_func.rpt
report_tns -digits 1 >> $reports/placed_func.rpt
unset_case_analysis [get_ports scan_en]

write_db $::env(DB_OUT)
write_def [file rootname $::env(DB_OUT)].def
