set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design straw_trigger

# buffers left by abc; timing repair buffers again where needed
remove_buffers

# area entering placement, every flop counted as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_dfrbp* [$master getName]]} {
    incr flops
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at the target utilization and aspect ratio, on the site and row grid
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(ASPECT))}]
set core_width [expr {$core_height * $::env(ASPECT)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# sixteen sites and one row keep the 1 um edge pins clear of the outermost cells; at 52% the die is
# then 3.395 mm2, within its bound of 3.40 mm2 (two rows gave 3.411)
set margin_x [expr {16 * $site_width}]
set margin_y [expr {1 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# signals stay below the grid's top layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set report [open build/floorplan/area.txt w]
puts $report [format "flops %d" $flops]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db build/floorplan/outline.odb
