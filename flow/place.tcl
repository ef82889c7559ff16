set_thread_count $::env(THREADS)

read_db build/pdn/straw_trigger.odb
source flow/libraries.tcl
read_sdc $::env(SDC)
source $::env(LAYER_RC)

# clock gates only where the RTL puts them
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

buffer_ports -inputs -outputs

# Timing-driven mode stays off: the kit's scan flow is known to work only without it. Paths are
# repaired once the clock tree is built.
global_placement -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# new buffers take their supply pins too
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins left unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file build/place/$net.rpt
}

# timing before the tree, slow corner for setup and fast for hold
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > build/place/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > build/place/hold.rpt
set report [open build/place/summary.txt w]
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
puts $report [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
puts $report [format "design_area_um2 %.0f" [expr {[rsz::design_area] * 1e12}]]
close $report
report_design_area

write_db build/place/straw_trigger.odb
