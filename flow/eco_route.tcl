# Legalisation, incremental routing, antenna repair, fill, extraction and reports of a repair on the
# routed database, shared by the ECO round (flow/eco.tcl) and its pass on the routed round (flow/eco_late.tcl).

# routing settings of the global-route stage
proc routing_settings {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
  set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
  set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
  set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)
}

# The nets of the scan enable and test mode trees: the ports and the buffers that they drive
proc test_nets {} {
  set names {}
  set frontier [list [[ord::get_db_block] findNet scan_en] [[ord::get_db_block] findNet test_mode]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend names [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        lappend frontier [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $names
}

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

# Legalises the cells that the repair added or resized, routes their nets again, repairs antennas and
# fills; writes the database, DEF and netlist, and returns the counts for the summary as a dict. The
# repair must have run between global_route -start_incremental and this call.
proc legalise_and_route {stage before} {
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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

  set unwired [destroy_wires [dict keys $changed_nets]]
  puts "eco: $added cells added, $resized resized, $removed removed, wires of $unwired of [dict size $changed_nets] touched nets destroyed"
  global_route -end_incremental -congestion_report_file $stage/congestion.rpt
  write_db $stage/straw_trigger_placed.odb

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
  return [dict create added $added resized $resized removed $removed unwired $unwired markers $markers rounds $rounds antennas $antennas]
}

# Extraction at both corners and the round's timing reports
proc extract_and_report {stage} {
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
}
