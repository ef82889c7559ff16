# a block with signal wires has been routed, and its clock tree is built
proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
