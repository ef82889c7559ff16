set_thread_count $::env(THREADS)

read_db build/pins/straw_trigger.odb
source flow/libraries.tcl

# chains are stitched after placement, so only the flops change here
set_dft_config -clock_mixing no_mix
scan_replace

# every flop must now have a scan twin
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} {
    incr plain
  } elseif {[string match sg13g2_sdf* $name]} {
    incr scan
  }
}
puts "scan flops $scan, plain flops $plain"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_db build/scan/straw_trigger.odb
