# A failing path's net that runs across the block from a small driver gets a strong buffer beside its
# driver, since resizing cannot reach the strength that such a wire needs. The new nets carry no
# extracted wire until the next extraction.
proc buffer_long_nets {min_spread buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chosen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$spread < $min_spread} {
      continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || [get_property $pin slack_max] >= 0} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    lappend chosen [list [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $spread]
  }
  set index 0
  foreach entry $chosen {
    lassign $entry name x y spread
    puts [format "eco: long net %s, %.0f um across, buffered at (%.1f, %.1f)" $name $spread $x $y]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -location [list $x $y] \
      -buffer_name eco_long_buffer_$index -net_name eco_long_net_$index
    incr index
  }
  return $index
}
