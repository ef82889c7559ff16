set_thread_count $::env(THREADS)

read_db build/pdn/straw_trigger.odb
source flow/libraries.tcl
read_sdc $::env(SDC)

# Every endpoint must be constrained before placement starts. Scan inputs stay unconnected until the
# chains are stitched after placement, and a tie cell gives nothing to time, so neither counts.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > build/place/check_setup.rpt
set problems 0
set report [open build/place/check_setup.rpt]
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match Warning:* $name]} {
    puts $line
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "  $name"
    incr problems
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] in {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  puts "  $name"
  incr problems
}
close $report
if {$problems > 0} {
  error "$problems endpoints or clocks are left without constraints, see build/place/check_setup.rpt"
}

