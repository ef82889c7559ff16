set_thread_count $::env(THREADS)

read_db $::env(HANDOFF_FROM)/straw_trigger.odb
source flow/routed.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)

# With several corners loaded, every view would take the slow corner's clock-to-output.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
if {[llength [sta::scenes]] != 1} {
  error "[llength [sta::scenes]] corners loaded, where the view of $corner must be written alone"
}

# Parasitics are read on both sides of the constraints, as in the final stage: the port budgets take
# their reference register from the extracted tree.
set parasitics $handoff/straw_trigger_$corner.spef
read_spef -corner $corner $parasitics
set ::clock_tree_built [is_routed]
read_sdc $handoff/work/timing_model.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef -corner $corner $parasitics

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -scene $corner -library_name straw_trigger_$corner -cell_name straw_trigger \
  $handoff/straw_trigger_$corner.lib
