proc write_summary {stage} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set report [open $stage/summary.txt w]
  puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
  puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
  puts $report [format "setup_wns_fast_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene $fast max]]]
  puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  puts $report [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
  puts $report [format "hold_wns_slow_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene $slow min]]]
  puts $report [format "setup_violations %d" [sta::endpoint_violation_count max]]
  puts $report [format "hold_violations %d" [sta::endpoint_violation_count min]]
  puts $report [format "slew_violations %d" [sta::max_slew_violation_count]]
  puts $report [format "capacitance_violations %d" [sta::max_capacitance_violation_count]]
  puts $report [format "fanout_violations %d" [sta::max_fanout_violation_count]]
  puts $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  puts $report [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
  puts $report [format "utilization_pct %.1f" [expr {[rsz::utilization] * 100}]]
  close $report
}
