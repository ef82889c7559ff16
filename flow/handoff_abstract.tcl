set_thread_count $::env(THREADS)

read_db $::env(HANDOFF_FROM)/straw_trigger.odb
set block [ord::get_db_block]
# geometry only, the antenna figures of the signal pins are added from the routed wires after it
set abstract $::env(HANDOFF)/work/straw_trigger.lef

# supply pins only on the TopMetal1 straps
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  if {$term eq "NULL"} {
    error "the block has no supply pin $net"
  }
  set layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "TopMetal1"} {
    error "$net has pins on [lsort -unique $layers], where TopMetal1 alone is expected"
  }
  puts "$net: [llength $layers] straps on TopMetal1"
}

# Each layer that the block uses is blocked over the whole outline, so that the chip routes across it
# on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $abstract

set file [open $abstract]
set text [read $file]
close $file
if {[string first "LAYER TopMetal2" $text] >= 0} {
  error "the abstract claims TopMetal2, which belongs to the chip"
}
