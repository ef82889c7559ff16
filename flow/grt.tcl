set_thread_count $::env(THREADS)

read_db $::env(BACKEND)/cts/straw_trigger.odb
source flow/libraries.tcl
read_sdc $::env(SDC)
source $::env(LAYER_RC)
source flow/summary.tcl

set stage $::env(BACKEND)/grt
file mkdir $stage

# Clock nets get wire parasitics only once their clocks are propagated, and the port budgets are
# read again from the built tree with them in place.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# signals below the grid's top layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Detailed routing slows down where Metal2 is crowded, so the global router leaves most of it free.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)

# A routing left with overflow stops the flow here, after its report and picture are written.
set routed [expr {![catch {global_route -congestion_iterations 50 -congestion_report_file $stage/congestion.rpt -verbose} message]}]

# congestion picture and map, drawn by the GUI without a display
gui::show {
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/Macro visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution 3 $::stage/congestion.png
  gui::dump_heatmap Routing $::stage/congestion.csv
} false
if {!$routed} {
  write_db $stage/straw_trigger_congested.odb
  error "global routing left overflow, see $stage/congestion.rpt: $message"
}

estimate_parasitics -global_routing
write_summary $stage
file rename -force $stage/summary.txt $stage/summary_routed.txt

# repair with global-route parasitics, rerouting what moved
# Extraction adds capacitance to the global-route estimate, so slew and capacitance keep a margin.
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(SETUP_REPAIR_TNS) -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_iterations $::env(HOLD_REPAIR_ITERATIONS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage/congestion_repaired.rpt

# antennas, with the kit's diode
repair_antennas sg13g2_antennanp -iterations 5
check_placement -verbose
check_antennas -report_file $stage/antenna.rpt
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $stage/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 3 > $stage/hold.rpt
write_summary $stage
report_design_area
source flow/clock_table.tcl
write_tree_table $stage/tree.txt {slow fast} "clock tree, global-route estimates"

write_db $stage/straw_trigger.odb
