set_thread_count $::env(THREADS)

read_db $::env(FILL_FROM)/straw_trigger.odb
source flow/libraries.tcl
source flow/summary.tcl
source flow/handoff_loop.tcl
source flow/fill_shapes.tcl

set stage $::env(FILL_STAGE)
file mkdir $stage

# OpenRCX leaves the database's fill (dbFill) out of the extraction, but sees special wires as ground,
# so the fill goes in as VSS wires. Grounded fill bounds the capacitance that floating fill adds.
if {$::env(FILL_SHAPES) ne ""} {
  add_fill $::env(FILL_SHAPES) ground
}

source flow/parasitics.tcl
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
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -from $entries -to $entries -group_path_count 20 -endpoint_path_count 1 \
    -fields {capacitance} -digits 3 > $stage/decision_loop_$scene.rpt
}
write_summary $stage

# path classes, each a list of rows of startpoints, through pins and endpoints
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $memories] != 6} {
  error "[llength $memories] memories found, six expected"
}
set registers {}
foreach cell [all_registers -cells] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend registers $cell
  }
}
set memory_inputs {}
foreach pin [get_pins -of_objects $memories -filter "direction==input"] {
  if {![string match *_CLK [get_property $pin lib_pin_name]]} {
    lappend memory_inputs $pin
  }
}
set classes [list \
  "all paths" [list {} {} {}] \
  "register to register" [list $registers {} $registers] \
  "input to register" [list [all_inputs -no_clocks] {} {}] \
  "register to output" [list {} {} [all_outputs]] \
  "memory read" [list $memories {} {}] \
  "memory inputs" [list {} {} $memory_inputs] \
  "decision-table loop" [list $entries {} $entries]]
foreach {class rows} [loop_classes] {
  set loop_rows {}
  foreach {label start through end} $rows {
    lappend loop_rows $start $through $end
  }
  lappend classes "loop: $class" $loop_rows
}

# Each class's worst path for each check and corner, with the nets along it, so that their capacitance
# can be compared afterwards. A path is read out at once, since the next search frees it.
proc path_nets {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      lappend names [get_full_name $net]
    }
  }
  return $names
}

# worst path of one class, for one check and corner
proc worst_path {class rows delay scene} {
  set worst {}
  foreach {from through to} $rows {
    set options [list -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    foreach {option objects} [list -from $from -through $through -to $to] {
      if {[llength $objects]} {
        lappend options $option $objects
      }
    }
    foreach path_end [find_timing_paths {*}$options] {
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]] \
          [path_nets $path_end]]
      }
    }
  }
  if {![llength $worst]} {
    error "$class: no $delay path at the $scene corner"
  }
  return $worst
}

set checks {setup max slow hold min fast setup max fast hold min slow}
set table [open $stage/classes.txt w]
set nets [dict create]
foreach {class rows} $classes {
  foreach {check delay scene} $checks {
    lassign [worst_path $class $rows $delay $scene] slack start end path_nets
    puts $table [format "%s|%s|%s|%.3f|%s|%s|%s" $class $check $scene $slack $start $end $path_nets]
    if {[string match *loop* $class]} {
      foreach name $path_nets {
        dict set nets $name 1
      }
    }
  }
}

# The flow leaves scan enable and test mode free, so shift paths are timed as well. Sign-off times the
# functional mode with both held low, which these rows repeat.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
foreach {class rows} [lrange $classes 0 5] {
  foreach {check delay scene} $checks {
    lassign [worst_path $class $rows $delay $scene] slack start end path_nets
    puts $table [format "%s, scan held low|%s|%s|%.3f|%s|%s|%s" $class $check $scene $slack $start $end $path_nets]
  }
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
close $table

# nets of the loop's twenty worst paths at the slow corner
foreach path_end [find_timing_paths -path_delay max -scenes slow -from $entries -to $entries -group_path_count 20 -endpoint_path_count 1] {
  foreach name [path_nets $path_end] {
    dict set nets $name 1
  }
}
set list [open $stage/loop_nets.txt w]
puts $list [join [lsort [dict keys $nets]] \n]
close $list
