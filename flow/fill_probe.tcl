set_thread_count $::env(THREADS)

read_db $::env(FILL_FROM)/straw_trigger.odb
source flow/fill_shapes.tcl

set block [ord::get_db_block]
set net [$block findNet $::env(FILL_PROBE_NET)]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "no routed net $::env(FILL_PROBE_NET) to probe"
}

# window around the net's pins, 5 um wider
set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
set left Inf
set bottom Inf
set right -Inf
set top -Inf
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  set left [expr {min($left, [$box xMin] / double($scale) - 5)}]
  set bottom [expr {min($bottom, [$box yMin] / double($scale) - 5)}]
  set right [expr {max($right, [$box xMax] / double($scale) + 5)}]
  set top [expr {max($top, [$box yMax] / double($scale) + 5)}]
}
set window [list $left $bottom $right $top]

define_process_corner -ext_model_index 0 nominal

proc net_capacitance {net} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  return [format %.3f [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]]
}

set without [net_capacitance $net]

set count [add_fill $::env(FILL_SHAPES) fill $window]
set as_fill [net_capacitance $net]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

add_fill $::env(FILL_SHAPES) ground $window
set as_ground [net_capacitance $net]

set report [open $::env(FILL_PROBE_REPORT) w]
puts $report "net [$net getName], window [format {%.1f %.1f %.1f %.1f} {*}$window] um, $count fill rectangles in it"
puts $report "total capacitance without fill  $without fF"
puts $report "with the fill as database fill  $as_fill fF"
puts $report "with the fill as VSS wires      $as_ground fF"
close $report
