set_thread_count $::env(THREADS)

set source $::env(BACKEND)/final
read_db $source/straw_trigger.odb
source flow/libraries.tcl
source $::env(LAYER_RC)
source flow/summary.tcl

set stage $::env(BACKEND)/eco
file mkdir $stage

source flow/parasitics.tcl
source flow/eco_long_nets.tcl
source flow/eco_electrical.tcl

# The finish's extraction at each corner. Extracting here instead leaves wires that the router
# then refuses (DRT-1010, a non-orthogonal Metal2 wire).
read_corners $source

write_summary $stage
file rename -force $stage/summary.txt $stage/summary_before.txt
file rename -force $stage/electrical.rpt $stage/electrical_before.rpt

# The repair then times the slow corner, where setup is decided, as the chip's fill leaves it: the
# finished layout extracted with the kit's metal fill at its closest spacing as ground, around the
# keep-out that the signed layout takes by the same rule (flow/eco.mk). Fill beside a long wire adds
# most to a weak driver's delay, so drivers are sized for the wire that the chip will carry. The fast
# corner, where hold is decided, keeps the extraction without fill, which sign-off times.
set fill_parasitics $::env(ECO_FILL_PARASITICS)/straw_trigger_slow.spef
if {![file exists $fill_parasitics]} {
  error "eco: no slow-corner extraction under fill at $fill_parasitics"
}
read_spef -corner slow $fill_parasitics
write_summary $stage
file rename -force $stage/summary.txt $stage/summary_before_fill.txt
file rename -force $stage/electrical.rpt $stage/electrical_before_fill.rpt

remove_fillers

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

source flow/eco_route.tcl
routing_settings

global_route -start_incremental
set before [cell_states]

# The scan enable and test mode trees stay as built.
set test_nets [test_nets]
set_dont_touch [get_nets $test_nets]
puts "eco: [llength $test_nets] scan enable and test mode nets kept"

# Electrical repair keeps every routed wire: drivers of nets within 10% of a slew or capacitance limit
# are resized, and a load pin whose driver has no stronger size gets a buffer beside it. No buffer goes
# beside a driver, since the net that it drives would be timed without wire (the trial round on run4
# left a sg13g2_buf_1 driving 151 fF that way, and the slew misses grew from 13 to 32).
# Sign-off bounds the slew at register clock pins at the typical corner, where it reads about 0.7 times
# the slow corner's figure.
set clock_buffers [buffer_clock_pins $::env(ECO_CLOCK_PIN_SLEW) sg13g2_buf_2]

lassign [repair_electrical_on_wire $::env(ECO_ELECTRICAL_MARGIN) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2} \
  8 sg13g2_buf_4 $stage/electrical_near.rpt] electrical_resized electrical_buffers

# Setup repair only resizes cells, so that every net keeps its extracted wire. It runs in the
# functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -repair_tns $::env(SETUP_REPAIR_TNS) -max_iterations $::env(SETUP_REPAIR_ITERATIONS)

# Nets over 250 um across that still lie on a failing path get a strong buffer beside the driver. Until
# the next extraction the timer leaves the extracted wire on the driver's side, so these paths read
# worse here than they are routed, and no further repair is based on them.
set long_buffers [buffer_long_nets 250 sg13g2_buf_8]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Hold buffers sit beside their loads, where a new net has little wire.
unset_dont_touch [get_nets $test_nets]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations $::env(HOLD_REPAIR_ITERATIONS)

set counts [legalise_and_route $stage $before]
dict with counts {}
extract_and_report $stage

set summary [open $stage/summary.txt a]
puts $summary "drc_markers $markers"
puts $summary "antenna_rounds $rounds"
puts $summary "antenna_nets $antennas"
puts $summary "cells_added $added"
puts $summary "cells_resized $resized"
puts $summary "cells_removed $removed"
puts $summary "long_net_buffers $long_buffers"
puts $summary "electrical_resized $electrical_resized"
puts $summary "electrical_pin_buffers $electrical_buffers"
puts $summary "clock_pin_buffers $clock_buffers"
puts $summary "nets_rewired $unwired"
close $summary

if {$markers > 0 || $antennas > 0} {
  error "$markers routing violations and $antennas antenna nets remain, see $stage/drc.rpt and $stage/antenna.rpt"
}
