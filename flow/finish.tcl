set_thread_count $::env(THREADS)

read_db $::env(BACKEND)/route/straw_trigger.odb
source flow/libraries.tcl
source flow/summary.tcl

set stage $::env(BACKEND)/final
file mkdir $stage

# Fill cells carry only the Metal1 rails, which lie on the followpins, so they go in after routing.
# Decap cells are left out, since they break the kit's M1.b beside some cells.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $stage/straw_trigger.odb
write_def $stage/straw_trigger.def
write_verilog -remove_cells $fillers $stage/straw_trigger.v

source flow/parasitics.tcl
extract_corners $stage
read_corners $stage

report_checks -path_delay max -scenes slow -group_path_count 50 -fields {slew capacitance fanout} -digits 3 > $stage/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 50 -digits 3 > $stage/hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 50 -digits 3 > $stage/hold_slow.rpt
report_checks -path_delay max -scenes fast -group_path_count 20 -digits 3 > $stage/setup_fast.rpt

# the decision-table loop, entry flops back to entry flops
set entries {}
foreach cell [all_registers -cells] {
  if {[string match u_decision_table.* [get_full_name $cell]]} {
    lappend entries $cell
  }
}
report_checks -path_delay max -scenes slow -from $entries -to $entries -group_path_count 20 -endpoint_path_count 1 \
  -digits 3 > $stage/decision_loop_slow.rpt

report_clock_skew -setup -scenes slow > $stage/skew.rpt
report_clock_skew -hold -scenes fast >> $stage/skew.rpt
report_clock_latency -scenes slow > $stage/latency.rpt
report_clock_latency -scenes fast >> $stage/latency.rpt
write_summary $stage
report_design_area
source flow/clock_table.tcl
write_tree_table $stage/tree.txt {slow fast} "clock tree, extracted"
