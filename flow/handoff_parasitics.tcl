set_thread_count $::env(THREADS)

read_db $::env(HANDOFF_FROM)/straw_trigger.odb
source flow/routed.tcl
set spef $::env(HANDOFF)/straw_trigger

# The kit's extraction rules hold a single model. Sign-off scales that nominal extraction by 12% up for
# the slow corner and 12% down for the fast one, and the views follow it, so the typical file is nominal.
if {[is_routed]} {
  puts "parasitics: extracted from the routed wires"
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef ${spef}_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${spef}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef ${spef}_fast.spef
} elseif {$::env(HANDOFF_ESTIMATE)} {
  # an unrouted database, for trials only
  puts "parasitics: estimated from placement, the database has no routed wires"
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  source $::env(LAYER_RC)
  estimate_parasitics -placement -spef_file $spef.spef
} else {
  error "the database has no routed wires; set HANDOFF_ESTIMATE=1 for views from estimated parasitics"
}
