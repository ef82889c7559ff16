set_thread_count $::env(THREADS)

set source $::env(BACKEND)/final
read_db $source/straw_trigger.odb
source flow/libraries.tcl
source $::env(LAYER_RC)
source flow/summary.tcl

set stage $::env(BACKEND)/eco
file mkdir $stage

source flow/parasitics.tcl
source flow/eco_long_nets.tcl
source flow/eco_electrical.tcl

# The finish's extraction at each corner. Extracting here instead leaves wires that the router
# then refuses (DRT-1010, a non-orthogonal Metal2 wire).
read_corners $source

write_summary $stage
file rename -force $stage/summary.txt $stage/summary_before.txt
file rename -force $stage/electrical.rpt $stage/electrical_before.rpt

# The repair then times the slow corner, where setup is decided, as the chip's fill leaves it: the
# finished layout extracted with the kit's metal fill at its closest spacing as ground, around the
# keep-out that the signed layout takes by the same rule (flow/eco.mk). Fill beside a long wire adds
# most to a weak driver's delay, so drivers are sized for the wire that the chip will carry. The fast
# corner, where hold is decided, keeps the extraction without fill, which sign-off times.
set fill_parasitics $::env(ECO_FILL_PARASITICS)/straw_trigger_slow.spef
if {![file exists $fill_parasitics]} {
  error "eco: no slow-corner extraction under fill at $fill_parasitics"
}
read_spef -corner slow $fill_parasitics
write_summary $stage
file rename -force $stage/summary.txt $stage/summary_before_fill.txt
file rename -force $stage/electrical.rpt $stage/electrical_before_fill.rpt

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# routing settings of the global-route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# Each cell's master, place and pin nets, to find afterwards which cells and nets the repair touched.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

global_route -start_incremental
set before [cell_states]

# The scan enable and test mode trees stay as built.
set test_nets {}
set frontier [list [[ord::get_db_block] findNet scan_en] [[ord::get_db_block] findNet test_mode]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend test_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      lappend frontier [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set_dont_touch [get_nets $test_nets]
puts "eco: [llength $test_nets] scan enable and test mode nets kept"

# Electrical repair keeps every routed wire: drivers of nets within 10% of a slew or capacitance limit
# are resized, and a load pin whose driver has no stronger size gets a buffer beside it. No buffer goes
# beside a driver, since the net that it drives would be timed without wire (the trial round on run4
# left a sg13g2_buf_1 driving 151 fF that way, and the slew misses grew from 13 to 32).
# Sign-off bounds the slew at register clock pins at the typical corner, where it reads about 0.7 times
# the slow corner's figure.
set clock_buffers [buffer_clock_pins $::env(ECO_CLOCK_PIN_SLEW) sg13g2_buf_2]

lassign [repair_electrical_on_wire $::env(ECO_ELECTRICAL_MARGIN) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} \
  8 sg13g2_buf_4 $stage/electrical_near.rpt] electrical_resized electrical_buffers

# Setup repair only resizes cells, so that every net keeps its extracted wire. It runs in the
# functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -repair_tns $::env(SETUP_REPAIR_TNS) -max_iterations $::env(SETUP_REPAIR_ITERATIONS)

# Nets over 250 um across that still lie on a failing path get a strong buffer beside the driver. Until
# the next extraction the timer leaves the extracted wire on the driver's side, so these paths read
# worse here than they are routed, and no further repair is based on them.
set long_buffers [buffer_long_nets 250 sg13g2_buf_8]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Hold buffers sit beside their loads, where a new net has little wire.
unset_dont_touch [get_nets $test_nets]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(HOLD_REPAIR_ITERATIONS)

# Only new and resized cells may move: the rest are locked for legalisation and placed again after it.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells added, resized or removed, and the nets on their pins before and after
set after [cell_states]
set added 0
set resized 0
set changed_nets [dict create]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $state} {
    if {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      incr resized
    }
    foreach {pin net} [lindex [dict get $before $name] 3] {
      dict set changed_nets $net 1
    }
  } else {
    continue
  }
  foreach {pin net} [lindex $state 3] {
    dict set changed_nets $net 1
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach {pin net} [lindex $state 3] {
      dict set changed_nets $net 1
    }
  }
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set unwired [destroy_wires [dict keys $changed_nets]]
puts "eco: $added cells added, $resized resized, $removed removed, wires of $unwired of [dict size $changed_nets] touched nets destroyed"
global_route -end_incremental -congestion_report_file $stage/congestion.rpt
write_db $stage/straw_trigger_placed.odb

# A pin left without access point (DRT-1231) may lie on a net that the repair did not touch. The
# objects that the message names lose their wires, and the route runs once more.
proc route_design {arguments} {
  if {![catch {detailed_route {*}$arguments} message]} {
    return
  }
  puts "eco: detailed_route stopped: $message"
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set block [ord::get_db_block]
  set nets {}
  foreach token [regexp -all -inline {[^\s,;:()'"]+} [string map {\\ {}} $message]] {
    set inst [$block findInst $token]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    if {[$block findNet $token] ne "NULL"} {
      lappend nets $token
    }
  }
  puts "eco: rerouting after destroying the wires of [destroy_wires [lsort -unique $nets]] nets"
  detailed_route {*}$arguments
}

set route_arguments [list -output_drc $stage/drc.rpt -verbose 1]
route_design $route_arguments

# antennas on rerouted nets, each repair followed by another route. A diode placed in one round can
# push the reroute of a neighbouring net over its ratio, so the loop allows four rounds.
set rounds 0
while {[check_antennas -report_file $stage/antenna.rpt] > 0 && $rounds < 4} {
  repair_antennas sg13g2_antennanp
  route_design $route_arguments
  incr rounds
}
set antennas [check_antennas -report_file $stage/antenna.rpt]

set markers 0
set report [open $stage/drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report

# fill, as at the finish
filler_placement $fillers
check_placement -verbose
global_connect

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $stage/straw_trigger.odb
write_def $stage/straw_trigger.def
write_verilog -remove_cells $fillers $stage/straw_trigger.v

extract_corners $stage
read_corners $stage

report_checks -path_delay max -scenes slow -group_path_count 50 -fields {slew capacitance fanout} -digits 3 > $stage/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 50 -digits 3 > $stage/hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 50 -digits 3 > $stage/hold_slow.rpt
report_checks -path_delay max -scenes fast -group_path_count 20 -digits 3 > $stage/setup_fast.rpt

# the decision-table loop, entry flops back to entry flops
set entries {}
foreach cell [all_registers -cells] {
  if {[string match u_decision_table.* [get_full_name $cell]]} {
    lappend entries $cell
  }
}
report_checks -path_delay max -scenes slow -from $entries -to $entries -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $stage/decision_loop_slow.rpt

report_clock_skew -setup -scenes slow > $stage/skew.rpt
report_clock_skew -hold -scenes fast >> $stage/skew.rpt
report_clock_latency -scenes slow > $stage/latency.rpt
report_clock_latency -scenes fast >> $stage/latency.rpt
write_summary $stage
report_design_area
source flow/clock_table.tcl
write_tree_table $stage/tree.txt {slow fast} "clock tree after the ECO round, extracted"

set summary [open $stage/summary.txt a]
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $rounds"
puts $summary "antenna_nets $antennas"
puts $summary "cells_added $added"
puts $summary "cells_resized $resized"
puts $summary "cells_removed $removed"
puts $summary "long_net_buffers $long_buffers"
puts $summary "electrical_resized $electrical_resized"
puts $summary "electrical_pin_buffers $electrical_buffers"
puts $summary "clock_pin_buffers $clock_buffers"
puts $summary "nets_rewired $unwired"
close $summary

if {$markers > 0 || $antennas > 0} {
  error "$markers routing violations and $antennas antenna nets remain, see $stage/drc.rpt and $stage/antenna.rpt"
}
