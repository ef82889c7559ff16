set_thread_count $::env(THREADS)

read_db $::env(PLACED)
source flow/libraries.tcl
read_sdc $::env(SDC)
source $::env(LAYER_RC)
source flow/summary.tcl

set stage $::env(BACKEND)/cts
file mkdir $stage

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Flops without a reset and the memories' constant pins share one tie cell each out of synthesis,
# thousands of loads on one net, so every load gets its own tie cell.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# The stitch joins the scan ports straight to the chains' end flops, so each gets a port buffer here,
# placed at its pin and legalised below.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach {direction ports} {input {scan_in scan_en test_mode} output {scan_out}} {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $ports [regsub {\[.*} $name {}]] < 0} {
      continue
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {$direction eq "input" && [llength $loads] == 1 && [string match sg13g2_buf* [lindex $loads 0]]} {
      continue
    }
    set index [regsub -all {[^0-9]} $name {}]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_[regsub {\[.*} $name {}]$index]
    # The port keeps the net of its own name, since a netlist names a port's net after the port.
    if {$direction eq "input"} {
      set load_net [odb::dbNet_create $block port_load_[regsub {\[.*} $name {}]$index]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $load_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $load_net
    } else {
      set port_net [odb::dbNet_create $block port_net_[regsub {\[.*} $name {}]$index]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
    }
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 4000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
global_connect
detailed_placement

# The tree is built by script from the register bands, since the tree builder's own balance left the
# registers of run10 1.1 ns apart at the slow corner. Liberty's fanout limit of 8 holds on the tree too.
source flow/clock_tree.tcl
set clock_levels {}
foreach clock {clk cfg_clk} {
  lappend clock_levels $clock [tree_clock $clock]
}
puts "clock tree levels: $clock_levels"
set_propagated_clock [all_clocks]

# The platform's clock wire values are five times the resistance that extraction gives on Metal2 to
# Metal5, which would show the long trunk nets as skew. The estimate takes Metal4's calibrated values.
foreach corner {slow fast} {
  set_wire_rc -corner $corner -clock -layer Metal4
}

proc slow_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals clk slow]]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}

proc remove_unloaded {net} {
  while {[load_count $net] == 0 && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![is_buffer $driver]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $parent
  }
}

# The tree balances the memories against the registers. Each memory gets a clock buffer of its own
# beside its clock pins instead, hung on the first net up the tree from which the slow corner reaches
# the pins MEMORY_CLOCK_LEAD before the registers' mean arrival. Buffers left without loads go.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set dbu [$block getDbUnitsPerMicron]
set memory_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    continue
  }
  set name memory_clock_[llength $memory_buffers]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $pins 0] getNet]
  [$buffer findITerm X] connect $output
  foreach iterm $pins {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
    remove_unloaded $old
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set box [$inst getBBox]
  if {$y < ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {$y - 25 * $dbu}]
  } else {
    set y [expr {$y + 25 * $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend memory_buffers [list $buffer [lindex $pins 0]]
}
estimate_parasitics -placement

# The wire up to the chosen net shows only once the buffer hangs on it, so the climb is repeated.
for {set pass 0} {$pass < 3} {incr pass} {
  set register_mean [mean_clock_arrival clk slow]
  set target [expr {$register_mean - $::env(MEMORY_CLOCK_LEAD)}]
  set moves {}
  foreach entry $memory_buffers {
    lassign $entry buffer pin
    set input [$buffer findITerm A]
    set arrival [slow_arrival $input]
    set delay [expr {[slow_arrival $pin] - $arrival}]
    set chosen [$input getNet]
    set driver [[$chosen getFirstOutput] getInst]
    while {$arrival + $delay > $target && [is_buffer $driver]} {
      set load [$driver findITerm A]
      set parent [$load getNet]
      set arrival [slow_arrival $load]
      if {[load_count $parent] < 8} {
        set chosen $parent
        if {$arrival + $delay <= $target} {
          break
        }
      }
      set next [$parent getFirstOutput]
      if {$next eq "NULL"} {
        break
      }
      set driver [$next getInst]
    }
    if {$chosen ne [$input getNet]} {
      lappend moves [list $input $chosen]
    }
  }
  if {![llength $moves]} {
    break
  }
  foreach move $moves {
    lassign $move input chosen
    if {[load_count $chosen] >= $::tree_fanout} {
      continue
    }
    set old [$input getNet]
    $input disconnect
    $input connect $chosen
    remove_unloaded $old
  }
  estimate_parasitics -placement
}

set register_mean [mean_clock_arrival clk slow]
set log [open $stage/memory_clock.txt w]
puts $log [format "register_mean_ns %.3f passes %d levels %s" $register_mean $pass $clock_levels]
foreach entry $memory_buffers {
  lassign $entry buffer pin
  set arrival [slow_arrival $pin]
  puts $log [format "%s/%s net %s arrival_ns %.3f lead_ns %.3f" [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [[[$buffer findITerm A] getNet] getName] $arrival [expr {$register_mean - $arrival}]]
}
close $log

# Port budgets count from the tree's mean arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC)

report_clock_skew -setup -scenes slow > $stage/skew.rpt
report_clock_skew -hold -scenes fast >> $stage/skew.rpt
report_clock_latency -scenes slow > $stage/latency.rpt
report_clock_latency -scenes fast >> $stage/latency.rpt
write_summary $stage
file rename -force $stage/summary.txt $stage/summary_tree.txt
source flow/clock_table.tcl
write_tree_table $stage/tree.txt {slow fast} "clock tree, placement estimates"

# repair at both corners
# Extraction adds capacitance to the global-route estimate, so slew and capacitance keep a margin.
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS) -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_iterations $::env(HOLD_REPAIR_ITERATIONS)
detailed_placement
check_placement -verbose

# new buffers take their supply pins too
global_connect

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $stage/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $stage/hold.rpt
write_summary $stage
report_design_area

write_db $stage/straw_trigger.odb
