set_thread_count $::env(THREADS)

read_db $::env(TREE_DB)
source flow/clock_table.tcl

# Extracted parasitics give all three corners, estimates only the two that the flow repairs.
set extracted [expr {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""}]
if {$extracted} {
  set corners {slow typ fast}
  define_corners {*}$corners
  foreach corner $corners variable {SLOW_LIBS TYP_LIBS FAST_LIBS} {
    foreach lib $::env($variable) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corners {slow fast}
  source flow/libraries.tcl
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$extracted} {
  # nominal extraction for typical, scaled copies for slow and fast as in the flow
  foreach corner $corners suffix {_slow "" _fast} {
    read_spef -corner $corner $::env(TREE_SPEF)$suffix.spef
  }
} else {
  source $::env(LAYER_RC)
  estimate_parasitics -placement
}

write_tree_table $::env(TREE_TABLE) $corners $::env(TREE_TITLE)
