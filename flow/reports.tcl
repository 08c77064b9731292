# slack, clock and limit reports of a stage, by corner and in func alone
proc stage_reports {stage} {
  set reports $::env(REPORTS)
  file mkdir $reports
  report_worst_slack -max -digits 1 > $reports/${stage}_slack.rpt
  report_tns -digits 1 >> $reports/${stage}_slack.rpt
  report_worst_slack -min -digits 1 >> $reports/${stage}_slack.rpt
  foreach scene $::corners {
    foreach delay {max min} {
      report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format summary -digits 1 \
        >> $reports/${stage}_slack.rpt
    }
  }
  report_clock_skew -digits 1 > $reports/${stage}_clock.rpt
  report_clock_skew -hold -digits 1 >> $reports/${stage}_clock.rpt
  foreach scene $::corners {
    report_clock_latency -scenes $scene -digits 1 >> $reports/${stage}_clock.rpt
    report_clock_latency -scenes $scene -include_internal_latency -digits 1 >> $reports/${stage}_clock.rpt
  }
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
  report_design_area > $reports/${stage}_area.rpt

  # func alone, as sign-off reads it
  set_case_analysis 0 [get_ports scan_en]
  report_worst_slack -max -digits 1 > $reports/${stage}_func.rpt
  report_tns -digits 1 >> $reports/${stage}_func.rpt
  report_worst_slack -min -digits 1 >> $reports/${stage}_func.rpt
  unset_case_analysis [get_ports scan_en]
}
