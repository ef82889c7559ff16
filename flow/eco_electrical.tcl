# Electrical repair on the extracted wire, without changing any routed wire's length.
#
# A net whose pins come within a margin of a slew or capacitance limit at any loaded corner gets a
# stronger driver of the same function, which keeps the net and its extracted parasitics, so the timer
# still sees the routed wire. Where the driver has no stronger allowed size (a flop whose stronger size is
# not allowed, a memory output), each load pin near its slew limit gets a buffer beside it: the new net
# from that buffer to the pin is a few micrometres long, and the timer, which keeps the extracted wire on
# the driver's side, then times both parts nearly as routed. A driver near its capacitance limit gets a
# buffer beside it only where its setup slack exceeds a floor, since until the next extraction the timer
# leaves the wire on the short net between the two. The earlier trial buffered every such net beside its
# driver, and the hold repair, which read those nets without their wire, missed one endpoint.

# Pins within margin (a fraction of the limit) of a max_slew or max_capacitance limit, as
# {kind pin limit value slack} from the timer's own limit report over every loaded corner.
proc electrical_near_misses {margin max_count report_file} {
  report_check_types -max_slew -max_capacitance -max_count $max_count -no_line_splits > $report_file
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  set kind ""
  set found {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "max slew"} {
      set kind slew
      continue
    }
    if {$line eq "max capacitance"} {
      set kind capacitance
      continue
    }
    if {$kind eq "" || $line eq "" || [string match Pin* $line] || [string match -* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      error "eco: unparsed line in the limit report: $line"
    }
    if {$slack < $margin * $limit} {
      lappend found [list $kind $pin $limit $value $slack]
    }
  }
  if {$kind eq ""} {
    error "eco: the limit report has no slew or capacitance section"
  }
  return $found
}

# the ODB instance terminal of a timer pin name (instance/pin; instance names may hold slashes)
proc find_iterm {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return NULL
  }
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # the timer prints bus brackets plain, the database keeps them escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
}

# The strongest allowed size of the driver's function up to max_size, or "" if it has none stronger.
proc stronger_master {master_name dont_use max_size} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> base size]} {
    return ""
  }
  set best ""
  foreach candidate [[ord::get_db] getLibs] {
    foreach master [$candidate getMasters] {
      set name [$master getName]
      if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other]
          && $other > $size && $other <= $max_size && [lsearch -exact $dont_use $name] < 0} {
        if {$best eq "" || $other > [lindex $best 1]} {
          set best [list $name $other]
        }
      }
    }
  }
  return [lindex $best 0]
}

# Repairs the near misses; returns {resized buffered}, and prints each change.
proc repair_electrical_on_wire {margin dont_use max_size buffer_cell report_file {driver_slack_min 0.3}} {
  set block [ord::get_db_block]
  set driver_nets [dict create]
  set driver_kinds [dict create]
  set dbu [$block getDbUnitsPerMicron]
  set misses [electrical_near_misses $margin 2000 $report_file]
  puts "eco: [llength $misses] pins within [expr {round($margin * 100)}]% of a slew or capacitance limit"
  set drivers [dict create]
  set load_pins {}
  foreach miss $misses {
    lassign $miss kind pin limit value slack
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL"} {
      puts "eco: $kind near miss on port or unknown pin $pin ($value against $limit) left"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      puts "eco: $kind near miss on $pin ($value against $limit) left, clock or supply net"
      continue
    }
    # A kept net (the scan enable and test mode trees) may get a stronger driver, but no buffer.
    set kept [$net isDoNotTouch]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      set stronger ""
    } else {
      set stronger [stronger_master [[[$driver getInst] getMaster] getName] $dont_use $max_size]
    }
    if {$stronger ne ""} {
      dict set drivers [[$driver getInst] getName] $stronger
      puts "eco: $kind $pin $value against $limit, driver [[$driver getInst] getName] to $stronger"
    } elseif {$kept} {
      puts "eco: $kind near miss on $pin ($value against $limit) left, kept net without a stronger driver"
    } elseif {$kind eq "slew" && [$iterm isInputSignal]} {
      lappend load_pins $iterm
      puts "eco: slew $pin $value against $limit, no stronger driver, buffered at the pin"
    } elseif {$driver ne "NULL" && [$iterm isOutputSignal]
              && [set driver_slack [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]] >= $driver_slack_min} {
      # A driver without a stronger size (a memory output, a flop whose stronger size is not allowed) gets
      # a buffer beside it, where its setup slack pays for the buffer's delay.
      dict set driver_nets [$net getName] [$driver getAvgXY]
      dict lappend driver_kinds [$net getName] $kind
      puts [format "eco: %s %s %s against %s, no stronger driver, buffered beside it (setup slack %.3f ns)" \
        $kind $pin $value $limit $driver_slack]
    } else {
      puts "eco: $kind near miss on $pin ($value against $limit) left, no stronger driver"
    }
  }
  # A net with a capacitance miss at its driver is buffered there and its pins are not; a net whose
  # driver only nears the slew limit is buffered at its pins if they near it too.
  set pin_nets {}
  foreach iterm $load_pins {
    lappend pin_nets [[$iterm getNet] getName]
  }
  dict for {name kinds} $driver_kinds {
    if {[lsearch -exact $kinds capacitance] >= 0} {
      set kept {}
      foreach iterm $load_pins {
        if {[[$iterm getNet] getName] ne $name} {
          lappend kept $iterm
        }
      }
      set load_pins $kept
    } elseif {[lsearch -exact $pin_nets $name] >= 0} {
      dict unset driver_nets $name
    }
  }
  dict for {name master} $drivers {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  set index 0
  foreach iterm [lsort -unique $load_pins] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_pin_buffer_$index -net_name eco_pin_net_$index
    incr index
  }
  dict for {name location} $driver_nets {
    lassign $location found x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_pin_buffer_$index -net_name eco_pin_net_$index
    incr index
  }
  return [list [dict size $drivers] $index]
}

# A register hung on a branch net of the clock tree can sit far from the buffer that drives it. Such a
# clock pin over the slew bound gets a small buffer beside it, which leaves the long branch wire on the
# driver's side, where it was extracted.
proc buffer_clock_pins {slew_limit buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow_pins {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
      lappend slow_pins [list [get_full_name $pin] $slew]
    }
  }
  set index 0
  foreach entry $slow_pins {
    lassign $entry name slew
    set iterm [find_iterm $name]
    lassign [$iterm getAvgXY] found x y
    puts [format "eco: clock pin %s at %.3f ns, buffered beside it" $name $slew]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
    incr index
  }
  return $index
}
