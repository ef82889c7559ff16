set_thread_count $::env(THREADS)

read_db build/floorplan/straw_trigger.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set centre [expr {($die_left + $die_right) / 2}]

# four tracks between pins on the north and south edges
set pitch 1.92

# a row of pins along one edge, from a first position in steps of pitch
proc pin_row {names edge first step} {
  set position $first
  foreach name $names {
    switch $edge {
      north {
        place_pin -pin_name $name -layer Metal4 -location [list $position $::die_top] -pin_size {0.3 1.0} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer Metal4 -location [list $position $::die_bottom] -pin_size {0.3 1.0} -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer Metal3 -location [list $::die_left $position] -pin_size {1.0 0.3} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer Metal3 -location [list $::die_right $position] -pin_size {1.0 0.3} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# hit streams: each lane centred above its quarter of the north band, lane 0 to the west
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "hit_data\[[expr {32 * $lane + $bit}]\]"
  }
  lappend names "hit_valid\[$lane\]" "hit_ready\[$lane\]"
  set lane_centre [expr {$core_left + ($lane + 0.5) * $core_width / 4}]
  pin_row $names north [expr {$lane_centre - ([llength $names] - 1) * $pitch / 2}] $pitch
}

# readout bus across the memory channel, found between the two rows of pairing memories
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend row_bottoms [expr {[[$inst getBBox] yMin] / double($dbu)}]
    lappend row_tops [expr {[[$inst getBBox] yMax] / double($dbu)}]
  }
}
set channel_bottom [lindex [lsort -real $row_tops] 1]
set channel_top [lindex [lsort -real $row_bottoms] 2]
set channel_centre [expr {($channel_bottom + $channel_top) / 2}]

# two Metal3 tracks between readout pins; readout_out[i] leaves at the height of readout_in[i]
set readout_pitch 0.84
set readout_first [expr {$channel_centre - 129 * $readout_pitch / 2}]
pin_row [bus readout_in 130] west $readout_first $readout_pitch
pin_row [bus readout_out 130] east $readout_first $readout_pitch

# south edge: clock at the centre, trigger primitive west of it, register port towards the east
place_pin -pin_name clk -layer Metal4 -location [list $centre $die_bottom] -pin_size {0.3 1.0} -force_to_die_boundary
set trigger [concat [bus trig_data 32] trig_valid]
pin_row $trigger south [expr {$centre - ([llength $trigger] + 1) * $pitch}] $pitch
pin_row rst_n south [expr {$centre + 2 * $pitch}] $pitch
set register [concat cfg_clk cfg_rst_n reg_req reg_write [bus reg_addr 16] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
pin_row $register south [expr {$core_left + 0.75 * $core_width - [llength $register] * $pitch / 2}] $pitch
set scan [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
pin_row $scan south [expr {$core_left + 0.25 * $core_width - [llength $scan] * $pitch / 2}] $pitch

# every port must have a place
foreach term [$block getBTerms] {
  if {[llength [$term getBPins]] == 0} {
    error "port [$term getName] has no pin"
  }
}

write_db build/pins/straw_trigger.odb
