set_thread_count $::env(THREADS)

read_db $::env(CORRELATION_DB)
source flow/libraries.tcl

set side $::env(CORRELATION_SIDE)
set out $::env(CORRELATION_OUT)
file mkdir $out

# parasitics as the stage sees them
if {$side eq "global_route" || $side eq "placement"} {
  set estimate [expr {$side eq "placement" ? "-placement" : "-global_routing"}]
  read_sdc $::env(SDC)
  source $::env(LAYER_RC)
  set_propagated_clock [all_clocks]
  estimate_parasitics $estimate
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  estimate_parasitics $estimate -spef_file $out/$side.spef

  # wire values in effect, converted from the estimator's ohm and farad per metre (vias in ohm per cut)
  set values [open $out/${side}_layer_rc.csv w]
  puts $values "corner,layer,resistance_ohm_per_um,capacitance_ff_per_um"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      puts $values [format "%s,%s,%.6g,%.6g" $corner $layer [expr {[est::layer_resistance $tech_layer $scene] * 1e-6}] \
        [expr {[est::layer_capacitance $tech_layer $scene] * 1e9}]]
    }
    foreach via {Via1 Via2 Via3 Via4} {
      puts $values [format "%s,%s,%.6g," $corner $via [est::layer_resistance [[ord::get_db_tech] findLayer $via] $scene]]
    }
    puts $values [format "%s,signal,%.6g,%.6g" $corner [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
      [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
    puts $values [format "%s,clock,%.6g,%.6g" $corner [expr {[est::wire_clk_resistance $scene] * 1e-6}] \
      [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
  }
  close $values
  set route_kind [expr {$side eq "placement" ? "" : "-global_route"}]
} elseif {$side eq "extraction"} {
  source flow/parasitics.tcl
  read_corners $::env(CORRELATION_SPEF)
  set route_kind -detailed_route
} else {
  error "CORRELATION_SIDE must be placement, global_route or extraction, not $side"
}

# every setup endpoint at the slow corner, worst path each
report_checks -path_delay max -scenes slow -format end -group_path_count 1000000 -endpoint_path_count 1 \
  -digits 4 > $out/${side}_endpoints.rpt
set summary [open $out/${side}_summary.txt w]
puts $summary [format "setup_wns_ns %.4f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $summary [format "hold_wns_fast_ns %.4f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
close $summary

# wire length per net and layer
if {$route_kind ne ""} {
  report_wire_length -net * $route_kind -verbose -file $out/${side}_wire_length.csv
}

# net classes by type, fanout and memory inputs
set classes [open $out/${side}_nets.csv w]
puts $classes "net,type,sinks,memory_sinks"
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set sinks 0
  set memory_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr memory_sinks
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  puts $classes "[$net getName],$type,$sinks,$memory_sinks"
}
close $classes
