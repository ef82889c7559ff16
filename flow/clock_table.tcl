source /opt/signoff/sdc.tcl

# register groups of the floorplan, first match wins
set ::tree_groups {
  {lane 0} {^g_lane\\?\[0\\?\]}
  {lane 1} {^g_lane\\?\[1\\?\]}
  {lane 2} {^g_lane\\?\[2\\?\]}
  {lane 3} {^g_lane\\?\[3\\?\]}
  {drift table} {^u_drift_table}
  {road search 1} {^u_search_up}
  {road search 2} {^u_search_down}
  {arm match} {^u_arm_match}
  {kick} {^u_kick_unit}
  {decision table} {^u_decision_table}
  {passthrough} {^u_passthrough}
  {configuration} {^(u_config_regs|u_register_port|u_cfg_|u_data_reset)}
  {top level} {.}
}

proc tree_group {name} {
  foreach {group pattern} $::tree_groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
}

# Buffers and clock gates between the clock port and the pin, and whether a gate is among them.
proc tree_path {iterm} {
  set levels 0
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    incr levels
    if {[string match sg13g2_*lgcp* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $levels $gated]
}

proc tree_stats {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 0 0 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count $mean $low $high]
}

# Arrival of the active edge at every register and memory clock pin of clk, as sign-off measures it
# (midway between early and late), by register group, by tree level and gated against free.
proc write_tree_table {path corners {title ""}} {
  set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set rows {}
  dict for {pin values} $arrivals {
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getInst] getName]
    lassign [tree_path $iterm] levels gated
    set times {}
    foreach corner $corners {
      lappend times [sta::time_sta_ui [dict get $values $corner]]
    }
    lappend rows [list [tree_group $name] $levels $gated $times]
  }

  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set times {}
      foreach corner $corners {
        lappend times [sta::time_sta_ui [dict get $found clk $corner]]
      }
      lassign [tree_path $iterm] levels gated
      lappend memories [list "[$inst getName]/[[$iterm getMTerm] getName]" $levels $times]
    }
  }

  set out [open $path w]
  if {$title ne ""} {
    puts $out $title
  }
  set heading [format "%-34s %9s" "clk sinks" count]
  foreach corner $corners {
    append heading [format " | %-6s %6s %6s %6s %6s" $corner mean min max spread]
  }
  puts $out $heading

  set sections {}
  foreach {group pattern} $::tree_groups {
    lappend sections $group [lmap row $rows {expr {[lindex $row 0] eq $group ? $row : [continue]}}]
  }
  lappend sections "all registers" $rows
  set deepest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
  for {set level 1} {$level <= $deepest} {incr level} {
    set selected [lmap row $rows {expr {[lindex $row 1] == $level ? $row : [continue]}}]
    if {[llength $selected]} {
      lappend sections "level $level" $selected
    }
  }
  lappend sections "gated" [lmap row $rows {expr {[lindex $row 2] ? $row : [continue]}}]
  lappend sections "free" [lmap row $rows {expr {[lindex $row 2] ? [continue] : $row}}]

  foreach {label selected} $sections {
    if {![llength $selected]} {
      continue
    }
    set line [format "%-34s %9d" $label [llength $selected]]
    for {set index 0} {$index < [llength $corners]} {incr index} {
      lassign [tree_stats [lmap row $selected {lindex $row 3 $index}]] count mean low high
      append line [format " | %6s %6.3f %6.3f %6.3f %6.3f" "" $mean $low $high [expr {$high - $low}]]
    }
    puts $out $line
  }
  foreach memory [lsort -index 0 $memories] {
    lassign $memory label levels times
    set line [format "%-34s %9s" $label "level $levels"]
    foreach time $times {
      append line [format " | %6s %6.3f %6s %6s %6s" "" $time "" "" ""]
    }
    puts $out $line
  }

  # figures for the run table
  for {set index 0} {$index < [llength $corners]} {incr index} {
    set corner [lindex $corners $index]
    lassign [tree_stats [lmap row $rows {lindex $row 3 $index}]] count mean low high
    puts $out [format "tree_mean_%s_ns %.3f" $corner $mean]
    puts $out [format "tree_spread_%s_ns %.3f" $corner [expr {$high - $low}]]
    set memory_times [lmap memory $memories {lindex $memory 2 $index}]
    if {[llength $memory_times]} {
      puts $out [format "memory_lead_%s_ns %.3f to %.3f" $corner \
        [expr {$mean - [tcl::mathfunc::max {*}$memory_times]}] [expr {$mean - [tcl::mathfunc::min {*}$memory_times]}]]
    }
  }
  close $out
}
