set_thread_count $::env(THREADS)

read_db $::env(HANDOFF_FROM)/straw_trigger.odb
source flow/routed.tcl
source flow/libraries.tcl
set handoff $::env(HANDOFF)
set written $handoff/straw_trigger_$::env(MODE).sdc

# The flow's constraints place the port budgets at the mean clock arrival of this layout. Written out,
# they name one reference register for both corners and need nothing outside the file.
foreach scene {slow fast} {
  read_spef -corner $scene $handoff/straw_trigger_$scene.spef
}
set ::clock_tree_built [is_routed]
read_sdc $::env(MODE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
foreach scene {slow fast} {
  read_spef -corner $scene $handoff/straw_trigger_$scene.spef
}
write_sdc -no_timestamp -digits 4 $written

