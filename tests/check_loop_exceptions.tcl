set_thread_count $::env(THREADS)

read_db $::env(LOOP_DATABASE)
source flow/routed.tcl
source flow/handoff_loop.tcl
set mode $::env(MODE)
define_corners slow
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}

# Every exception command is recorded with its objects as the constraints give them, however the
# constraints spell them, and then handed on to the timer.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename ::sta::$command ::sta::${command}_as_read
  proc ::sta::$command {args} [format {
    set line [expr {[info exists ::sta::include_line] ? $::sta::include_line : "?"}]
    lappend ::exceptions [list %1$s $args "[file tail [info script]]:$line"]
    tailcall ::sta::%1$s_as_read {*}$args
  } $command]
  rename ::$command {}
  proc ::$command {args} [format {tailcall ::sta::%s {*}$args} $command]
}

set ::clock_tree_built [is_routed]
if {$mode eq "func"} {
  set ::SIGNOFF_MODE 1
}
read_sdc $::env(MODE_SDC)
if {[info exists ::env(LOOP_FAULT_SDC)]} {
  puts "planted: $::env(LOOP_FAULT_SDC)"
  read_sdc $::env(LOOP_FAULT_SDC)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set loop [loop_register_names]
set classes [loop_classes]
set loop_clocks {}
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

proc object_name {object} {
  regexp {_p_([A-Za-z]+)$} $object -> type
  if {$type eq "Clock"} {
    return "clock [sta::get_name $object]"
  }
  return "[string tolower $type] [get_full_name $object]"
}

# the registers of a pin or cell named by an exception, if any are in the loop
proc in_loop {object} {
  global loop
  regexp {_p_([A-Za-z]+)$} $object -> type
  switch $type {
    Instance { return [dict exists $loop [get_full_name $object]] }
    Pin { return [dict exists $loop [get_full_name [get_cells -of_objects $object]]] }
    default { return 0 }
  }
}

# clocks of the loop registers
foreach {class rows} $classes {
  foreach {label from through to} $rows {
    foreach path_end [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] {
      dict set loop_clocks [sta::get_name [$path_end target_clk]] 1
    }
  }
}
if {![dict size $loop_clocks]} {
  fail "$mode: no loop path is timed, so the loop's clock is unknown"
}

# An exception reaches the loop when each of its -from, -through and -to lists names a loop register,
# a pin of one, or the loop's clock, or is left out.
set keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through}
foreach exception $exceptions {
  lassign $exception command arguments place
  set text "$place $command"
  set reaches 1
  set lists {from {} to {} through {}}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in $keys} {
      incr i
      set objects [lindex $arguments $i]
      set side [regsub {^-(rise_|fall_)?} $word {}]
      dict lappend lists $side {*}$objects
      set names [lmap object [lrange $objects 0 2] {object_name $object}]
      if {[llength $objects] > 3} {
        lappend names "[expr {[llength $objects] - 3}] more"
      }
      append text " $word {[join $names {, }]}"
    } else {
      append text " $word"
    }
  }
  foreach side {from to} {
    set objects [dict get $lists $side]
    if {![llength $objects]} continue
    set named 0
    foreach object $objects {
      if {[in_loop $object] || ([regexp {_p_Clock$} $object] && [dict exists $loop_clocks [sta::get_name $object]])} {
        set named 1
      }
    }
    set reaches [expr {$reaches && $named}]
  }
  set through [dict get $lists through]
  if {$reaches && [llength $through]} {
    set found 0
    foreach {class rows} $classes {
      foreach {label from row_through to} $rows {
        if {[llength [find_timing_paths -from $from -through $through -to $to -unconstrained -group_path_count 1]]} {
          set found 1
        }
      }
    }
    set reaches $found
  }
  if {$reaches} {
    fail "$mode: $text reaches the decision-table loop"
  } else {
    puts "exception $mode: $text"
  }
}
puts "$mode: [llength $exceptions] exceptions read"

# The timer's own view: every loop path is timed, single cycle for setup and same edge for hold,
# and none is a path delay.
foreach {class rows} $classes {
  foreach {label from through to} $rows {
    foreach check {max min} {
      set options [list -path_delay $check -from $from -to $to -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
      if {[llength $through]} {
        lappend options -through $through
      }
      set ends 0
      set bad 0
      foreach path_end [find_timing_paths {*}$options] {
        incr ends
        set endpoint [get_full_name [$path_end pin]]
        if {[$path_end is_unconstrained]} {
          fail "$mode: $class from the $label to $endpoint is not timed ($check)"
          incr bad
          continue
        }
        if {[$path_end is_path_delay]} {
          fail "$mode: $class from the $label to $endpoint is held to a path delay ($check)"
          incr bad
          continue
        }
        set period [[$path_end target_clk] period]
        set shift [expr {[$path_end data_required_time] - [$path_end target_clk_delay]}]
        set cycles [expr {int(floor($shift / $period + 0.5))}]
        set expected [expr {$check eq "max" ? 1 : 0}]
        if {$cycles != $expected} {
          fail "$mode: $class from the $label to $endpoint is timed over $cycles cycles ($check)"
          incr bad
        }
      }
      if {!$ends} {
        fail "$mode: $class from the $label has no path ($check)"
      }
      puts "timed $mode: $class from the $label, $check: $ends endpoints, [expr {$ends - $bad}] single-cycle without exception"
    }
  }
}

if {$failures} {
  puts "FAIL $mode: $failures findings on the decision-table loop"
  exit 1
}
puts "PASS $mode: no exception reaches the decision-table loop, and every loop path is timed in one cycle"
