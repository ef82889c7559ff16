# Sign-off extracts the slow corner with 12% more capacitance than nominal and the fast corner with
# 12% less, so each corner gets its own scaled extraction.
proc extract_corners {stage} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stage/straw_trigger.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $stage/straw_trigger_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $stage/straw_trigger_fast.spef
}

# The constraints are read between two readings of the parasitics: the port budgets take their
# reference register from the extracted tree, and set_load holds only once the parasitics follow it.
proc read_corners {stage} {
  foreach scene {slow fast} {
    read_spef -corner $scene $stage/straw_trigger_$scene.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  foreach scene {slow fast} {
    read_spef -corner $scene $stage/straw_trigger_$scene.spef
  }
}
