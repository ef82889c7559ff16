set_thread_count $::env(THREADS)

read_db $::env(BACKEND)/grt/straw_trigger.odb
source flow/libraries.tcl

set stage $::env(BACKEND)/route
file mkdir $stage

# signals below the grid's top layers, as in global routing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_arguments [list -output_drc $stage/drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# antennas left by the router, each repair followed by another route
set rounds 0
while {[check_antennas -report_file $stage/antenna.rpt] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_arguments
  incr rounds
}

set markers 0
set report [open $stage/drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
set antennas [check_antennas -report_file $stage/antenna.rpt]
set summary [open $stage/summary.txt w]
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $rounds"
puts $summary "antenna_nets $antennas"
close $summary
report_design_area

# a routing with violations is kept apart, so that the next stage never starts from it
if {$markers > 0 || $antennas > 0} {
  write_db $stage/straw_trigger_violations.odb
  error "$markers routing violations and $antennas antenna nets remain, see $stage/drc.rpt and $stage/antenna.rpt"
}
write_db $stage/straw_trigger.odb
