set_thread_count $::env(THREADS)

read_db build/place/straw_trigger.odb
source flow/libraries.tcl
read_sdc $::env(SDC)
source $::env(LAYER_RC)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# setup repair before the tree, so that the tree starts from paths that can close
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > build/resize/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > build/resize/hold.rpt
set report [open build/resize/summary.txt w]
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
puts $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
puts $report [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
close $report

write_db build/resize/straw_trigger.odb
