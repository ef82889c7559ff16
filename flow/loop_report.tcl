set_thread_count $::env(THREADS)

read_db $::env(HANDOFF_FROM)/straw_trigger.odb
source flow/routed.tcl
source flow/handoff_loop.tcl
set handoff $::env(HANDOFF)
set report $handoff/timing/decision_loop_slow.rpt
set excerpt $handoff/timing/decision_loop_$::env(RUN).txt
file mkdir $handoff/timing

if {![is_routed]} {
  error "the loop report needs a routed database, and $::env(HANDOFF_FROM)/straw_trigger.odb has no routed wires"
}

# slow corner with its extraction, under the hand-off constraints
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_sdc $handoff/straw_trigger_func.sdc
read_spef -corner slow $handoff/straw_trigger_slow.spef

# The fields are told apart by bit position alone, so the numbering is checked against the logic: the
# candidate key reaches the best key and region of every slot and no count bit.
set key [decision_registers {^u_decision_table\.key\[}]
if {[llength [find_timing_paths -from $key -to [data_pins [entry_registers count]] -unconstrained -group_path_count 1]]} {
  error "the candidate key reaches a region count bit, so the entry bit numbering is not the one assumed"
}
set reached [find_timing_paths -from $key -to [data_pins [entry_registers best]] -group_path_count 1000 -endpoint_path_count 1]
if {[llength $reached] != 14 * $slots} {
  error "the candidate key reaches [llength $reached] entry bits, where the 14 best key and region bits of each slot are expected"
}

set commit $::env(COMMIT)
set header "# decision-table loop at the slow corner, extracted, $::env(RUN) (commit $commit); written by flow/loop_report.tcl"
set full [open $report w]
set short [open $excerpt w]
puts $full "$header\n# each row: the worst path to each of its 20 worst endpoints, slack in ns, startpoint, endpoint"
puts $short "$header, excerpt\n# each row: the worst path to each of its 5 worst endpoints, slack in ns, startpoint, endpoint"

# worst paths of each class and kind of startpoint
set worst {}
foreach {class rows} [loop_classes] {
  foreach {label from through to} $rows {
    set options [list -path_delay max -from $from -to $to -group_path_count 20 -endpoint_path_count 1]
    if {[llength $through]} {
      lappend options -through $through
    }
    set lines {}
    foreach path_end [find_timing_paths {*}$options] {
      lassign [path_registers $path_end] slack start end
      lappend lines [format "%.3f %s %s" $slack [get_full_name $start] [get_full_name [get_cells -of_objects $end]]]
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end $through]
      }
    }
    if {![llength $lines]} {
      error "$class: no path from the $label"
    }
    puts $full "\n$class, from the $label"
    puts $full [join $lines \n]
    puts $short "\n$class, from the $label"
    puts $short [join [lrange $lines 0 4] \n]
    puts "$class, from the $label: worst [lindex $lines 0]"
  }
}
close $full
close $short

# the worst path of each class in full
dict for {class path} $worst {
  lassign $path slack start end through
  set options [list -path_delay max -from $start -to $end -fields {slew capacitance fanout} -digits 3]
  if {[llength $through]} {
    lappend options -through $through
  }
  foreach {file format} [list $report full_clock_expanded $excerpt full] {
    set text [open $file a]
    puts $text "\n# $class, worst path"
    close $text
    report_checks {*}$options -format $format >> $file
  }
}
