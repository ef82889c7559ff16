# Pass on the ECO round's routed and extracted database. The router reroutes some nets that the round did
# not touch around the ones that it did, and such a net can come out longer and pass a slew or capacitance
# limit that it kept before (in a trial of the round, a 1 mm net from a scan flop went from 0.246 to
# 0.292 pF, over the flop's 0.30 pF limit). Each violation in the round's own extraction gets the round's
# electrical repair (a stronger driver, which keeps the wire, or a buffer at the pin); the changed cells
# are legalised, their nets routed again, and the block is extracted once more. Without a violation the
# round's results stand as they are.
set_thread_count $::env(THREADS)

set stage $::env(BACKEND)/eco
read_db $stage/straw_trigger.odb
source flow/libraries.tcl
source $::env(LAYER_RC)
source flow/summary.tcl
source flow/parasitics.tcl
source flow/eco_electrical.tcl
source flow/eco_route.tcl

read_corners $stage

set violations [electrical_near_misses 0 2000 $stage/electrical_late.rpt]
set summary_path $stage/summary.txt
if {![file exists $summary_path]} {
  error "eco: the round wrote no summary at $summary_path"
}
if {[llength $violations] == 0} {
  puts "eco: no slew or capacitance violation after the round's routing"
  set summary [open $summary_path a]
  puts $summary "late_electrical_violations 0"
  close $summary
  exit
}

# the round's own counts, which the new summary keeps
set round_counts {}
set channel [open $summary_path]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] in {antenna_rounds cells_added cells_resized cells_removed long_net_buffers
                           electrical_resized electrical_pin_buffers clock_pin_buffers nets_rewired}} {
    lappend round_counts $line
  }
}
close $channel

remove_fillers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
routing_settings

global_route -start_incremental
set before [cell_states]
set test_nets [test_nets]
set_dont_touch [get_nets $test_nets]

# The round's repair with no margin: only the violations. Its report lists the same pins.
lassign [repair_electrical_on_wire 0 {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} \
  8 sg13g2_buf_4 $stage/electrical_late_near.rpt] late_resized late_buffers
unset_dont_touch [get_nets $test_nets]

set counts [legalise_and_route $stage $before]
extract_and_report $stage

set summary [open $summary_path a]
puts $summary "drc_markers [dict get $counts markers]"
puts $summary "antenna_nets [dict get $counts antennas]"
foreach line $round_counts {
  puts $summary $line
}
puts $summary "late_electrical_violations [llength $violations]"
puts $summary "late_electrical_resized $late_resized"
puts $summary "late_electrical_pin_buffers $late_buffers"
puts $summary "late_antenna_rounds [dict get $counts rounds]"
puts $summary "late_nets_rewired [dict get $counts unwired]"
close $summary

if {[dict get $counts markers] > 0 || [dict get $counts antennas] > 0} {
  error "[dict get $counts markers] routing violations and [dict get $counts antennas] antenna nets remain, see $stage/drc.rpt and $stage/antenna.rpt"
}
