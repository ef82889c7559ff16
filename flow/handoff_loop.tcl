# registers of the decision table by their names in the flat netlist
proc decision_registers {expression} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $expression [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no register of the decision table matches $expression"
  }
  return $found
}

# Each slot entry is 27 bits: best_valid at 26, best_key at 25 to 14, best_region at 13 and 12, and the
# four region counts at 11 to 0. Synthesis numbers the 16 entries as one vector, so the bit index modulo
# 27 gives the field.
set entry_bits 27
set slots 16

proc entry_registers {field} {
  global entry_bits slots
  set all [decision_registers {^u_decision_table\.entry\[[0-9]+\]}]
  if {[llength $all] != $entry_bits * $slots} {
    error "[llength $all] entry registers, where $slots entries of $entry_bits bits are expected"
  }
  set found {}
  foreach cell $all {
    regexp {^u_decision_table\.entry\[([0-9]+)\]} [get_full_name $cell] -> bit
    set offset [expr {$bit % $entry_bits}]
    if {$field eq "all" || ($field eq "best" && $offset >= 12) || ($field eq "count" && $offset < 12)} {
      lappend found $cell
    }
  }
  return $found
}

# Primitive bits 27 to 16 carry the counts and 14 to 0 the best candidate, both from the emitted entry.
# Bits 31 to 28 (slot) and 15 (lost) come from the close side-band alone.
proc primitive_registers {field} {
  set found {}
  foreach cell [decision_registers {^(u_decision_table\.)?trig_(data\[[0-9]+\]|valid)}] {
    set name [get_full_name $cell]
    set entry_field [expr {[regexp {trig_data\[([0-9]+)\]} $name -> bit] && $bit != 15 && $bit < 28}]
    if {$field eq "all" || ($field eq "entry" && $entry_field)} {
      lappend found $cell
    }
  }
  return $found
}

# Endpoints are the data pins alone, since the scan input of a register is fed by whichever register
# precedes it on its chain.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] eq "D"} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] != [llength $cells]} {
    error "[llength $cells] registers with [llength $pins] data pins, one each expected"
  }
  return $pins
}

# The first gates after a select register's buffer tree form its read multiplexer, so a path through
# their outputs is a read through that multiplexer.
proc select_gates {registers} {
  set gates {}
  set seen {}
  set frontier {}
  foreach register $registers {
    lappend frontier {*}[get_pins -of_objects $register -filter "direction==output"]
  }
  while {[llength $frontier]} {
    set pin [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        lappend frontier {*}[get_pins -of_objects $cell -filter "direction==output"]
      } elseif {![regexp {(sdf|dff|lgcp|dll)} $master]} {
        lappend gates {*}[get_pins -of_objects $cell -filter "direction==output"]
      }
    }
  }
  return $gates
}

# Path classes of the read-modify-write, each a list of rows: label, startpoints, through pins, endpoints.
proc loop_classes {} {
  set entries [entry_registers all]
  set update_select [decision_registers {^u_decision_table\.update_select\[}]
  set close_select [decision_registers {^u_decision_table\.close_select\[}]
  set key [decision_registers {^u_decision_table\.key\[}]
  set region [decision_registers {^u_decision_table\.region\[}]
  set same_slot [decision_registers {^u_decision_table\.same_slot}]
  set side_band [concat [decision_registers {^u_decision_table\.close_valid}] \
    [decision_registers {^u_decision_table\.close_slot\[}] [decision_registers {^u_decision_table\.close_lost}]]
  set update_read [select_gates $update_select]
  set close_read [select_gates $close_select]
  set primitive [data_pins [primitive_registers all]]
  set emitted [data_pins [primitive_registers entry]]
  set best [data_pins [entry_registers best]]
  set count [data_pins [entry_registers count]]

  return [list \
    "best-candidate compare" [list \
      "slot entries" $entries {} $best \
      "update selects" $update_select {} $best \
      "candidate key and region" [concat $key $region] {} $best] \
    "region count" [list \
      "slot entries" $entries {} $count \
      "update selects" $update_select {} $count \
      "candidate region" $region {} $count] \
    "same-slot bypass" [list \
      "slot entries through the update read" $entries $update_read $emitted \
      "update selects" $update_select {} $emitted \
      "candidate key and region" [concat $key $region] {} $emitted \
      "same-slot flag" $same_slot {} $emitted] \
    "close side-band read" [list \
      "slot entries through the close read" $entries $close_read $emitted \
      "close selects" $close_select {} [concat $primitive [data_pins $entries]] \
      "close valid, slot and lost flag" $side_band {} $primitive]]
}

proc loop_register_names {} {
  set names {}
  foreach cell [concat [entry_registers all] [primitive_registers all] \
      [decision_registers {^u_decision_table\.(update_select|close_select|key|region|close_slot)\[}] \
      [decision_registers {^u_decision_table\.(same_slot|close_valid|close_lost)\$}]] {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# slack, startpoint register and endpoint pin of one path
proc path_registers {path_end} {
  set start [get_cells -of_objects [[[$path_end path] start_path] pin]]
  return [list [sta::time_sta_ui [$path_end slack]] $start [$path_end pin]]
}
