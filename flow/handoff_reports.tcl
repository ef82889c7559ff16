set_thread_count $::env(THREADS)

read_db $::env(HANDOFF_FROM)/straw_trigger.odb
source flow/routed.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set stem $handoff/timing/straw_trigger_$corner
file mkdir $handoff/timing

if {![is_routed]} {
  error "extracted timing reports need a routed database"
}

# One corner in the session, as sign-off times it, under the bundle's own constraints. The constraints
# are read without the flow's helpers, so a reference that they still needed would stop here.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_sdc $handoff/straw_trigger_func.sdc
read_spef -corner $corner $handoff/straw_trigger_$corner.spef

set header "# straw_trigger, $corner corner, extracted, functional mode under straw_trigger_func.sdc, $::env(RUN) (commit $::env(COMMIT)); written by flow/handoff_reports.tcl"

# port groups by interface
set port_groups {
  "hit streams in" in {hit_data* hit_valid*}
  "hit_ready out" out {hit_ready*}
  "readout_in" in {readout_in*}
  "readout_out" out {readout_out*}
  "trigger primitive out" out {trig_*}
  "register port in" in {reg_req reg_write reg_addr* reg_wdata*}
  "register port out" out {reg_ack reg_rdata*}
  "resets" in {rst_n cfg_rst_n}
  "scan data in" in {scan_in*}
  "scan data out" out {scan_out*}
}

# the worst of the path groups' worst paths
proc worst {options} {
  set text "no timed path"
  set least ""
  foreach path_end [find_timing_paths {*}$options -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$least eq "" || $slack < $least} {
      set least $slack
      set text [format "%.3f ns at %s" $slack [get_full_name [$path_end pin]]]
    }
  }
  return $text
}

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

foreach {check name} {max setup min hold} {
  set file ${stem}_$name.rpt
  set channel [open $file w]
  puts $channel $header

  # summary by clock and by port group
  puts $channel "\n# worst $name slack of each clock"
  foreach clock [all_clocks] {
    set clock_name [sta::get_name $clock]
    puts $channel "$clock_name: [worst [list -path_delay $check -to [get_clocks $clock_name]]]"
  }
  puts $channel "\n# worst $name slack of each port group"
  foreach {group direction patterns} $port_groups {
    set ports [get_ports $patterns]
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    puts $channel "$group: [worst [list -path_delay $check $side $ports]]"
  }
  close $channel

  # worst paths of each clock and path group
  append_line $file "\n# worst paths of each path group"
  report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 >> $file

  # worst paths of each port group
  foreach {group direction patterns} $port_groups {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    append_line $file "\n# $group, worst paths"
    report_checks -path_delay $check $side [get_ports $patterns] -group_path_count 3 -endpoint_path_count 1 \
      -digits 3 >> $file
  }
  puts "$corner $name: [worst [list -path_delay $check]]"
}

# Clock insertion at this corner. The port budgets count from the reference registers that the bundle's
# constraints name, and sign-off places its own at the mean arrival of every corner.
source /opt/signoff/sdc.tcl
set file ${stem}_clocks.rpt
set channel [open $file w]
puts $channel $header
puts $channel "\n# mean clock arrival over the registers of each clock, as sign-off measures it"
foreach clock {clk cfg_clk} {
  puts $channel [format "%s: %.3f ns" $clock [mean_clock_arrival $clock]]
}
set text [read [set constraints [open $handoff/straw_trigger_func.sdc]]]
close $constraints
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts $channel "\n# reference registers of the port budgets in straw_trigger_func.sdc"
close $channel
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> pin_name
  append_line $file "\n$pin_name"
  sta::redirect_file_append_begin $file
  report_arrival -digits 3 [get_pins $pin_name]
  sta::redirect_file_end
}
# Rising arrival at every clock pin of each clock, early and late, with the SRAMs apart: the tree
# reaches their clock pins ahead of the flops on purpose.
set channel [open $file a]
puts $channel "\n# rising clock arrival at the clock pins, earliest, latest, mean of early and late, spread"
foreach clock {clk cfg_clk} {
  foreach {kind memories} {registers 0 memories 1} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] != $memories} continue
      set vertex [lindex [$pin vertices] 0]
      lappend early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
      lappend late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    }
    if {![llength $early]} continue
    set first [tcl::mathfunc::min {*}$early]
    set last [tcl::mathfunc::max {*}$late]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    puts $channel [format "%s %s: %d pins, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $clock $kind \
      [llength $early] $first $last $mean [expr {$last - $first}]]
  }
}
close $channel
append_line $file "\n# insertion delay"
report_clock_latency -digits 3 >> $file
