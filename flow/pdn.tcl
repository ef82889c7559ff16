set_thread_count $::env(THREADS)

read_db build/scan/straw_trigger.odb

# supply pins of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 and Metal5 both run east to west, so the rails reach the TopMetal1 straps by via stacks.
# The straps are the block's supply pins, on the 75.6 um pitch of the chip's TopMetal2 straps above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 stripes cross the upright Metal4 supply pins, VDD stripes landing on VDD! near the
# pin edge and on VDDARRAY! beyond it, and the TopMetal1 straps above take them
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# each supply net must reach every cell and memory from the straps
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file build/pdn/$net.rpt
}

write_db build/pdn/straw_trigger.odb
