# Balanced clock tree built by level from the floorplan's register bands. Every register of a clock
# sees the same number of stages from the root.

set ::tree_fanout 8
# room on every net above the leaves for the memories' own buffers
set ::tree_spare 2
# widest group in um at the lowest levels
set ::tree_spans {1 80 2 250}
set ::tree_masters {1 sg13g2_buf_4 2 sg13g2_buf_8 3 sg13g2_buf_16}
set ::tree_count 0

# Groups of at most size nodes, split by count across the longer side. A group wider than span is
# split again, so that no leaf net reaches around a macro.
proc tree_split {nodes groups span} {
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$groups <= 1 && ([llength $nodes] < 2 || max($width, $height) <= $span)} {
    return [list $nodes]
  }
  set groups [expr {max($groups, 2)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
  set first [expr {$groups / 2}]
  set count [expr {int(round(double([llength $nodes]) * $first / $groups))}]
  return [concat [tree_split [lrange $sorted 0 [expr {$count - 1}]] $first $span] \
    [tree_split [lrange $sorted $count end] [expr {$groups - $first}] $span]]
}

# A buffer at the middle of its loads, moved out of a macro and its halo, since the legaliser would
# otherwise carry it to a far row.
proc tree_location {x y} {
  set block [ord::get_db_block]
  foreach keepout $::tree_keepouts {
    lassign $keepout left bottom right top
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 4000)}]
  return [list $x $y]
}

# one buffer for each group, driving the group's input pins from a net of its own
proc tree_level {nodes level size} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [dict get $::tree_masters [expr {min($level, 3)}]]]
  set groups [expr {([llength $nodes] + $size - 1) / $size}]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {[dict exists $::tree_spans $level] ? [dict get $::tree_spans $level] * $dbu : 1 << 40}]
  set created {}
  foreach group [tree_split $nodes $groups $span] {
    set name clock_tree_$::tree_count
    incr ::tree_count
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    set x_sum 0
    set y_sum 0
    foreach node $group {
      lassign $node x y iterm
      $iterm disconnect
      $iterm connect $net
      incr x_sum $x
      incr y_sum $y
    }
    lassign [tree_location [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend created [list $x $y [$buffer findITerm A]]
  }
  return $created
}

# Builds levels until each band holds one node and nothing waits below, then hangs the band nodes on
# the driver's net. Nodes enter at the level of the stages they already have beneath them.
proc tree_build {net waiting bands} {
  set level 0
  while {1} {
    set current [expr {[dict exists $waiting $level] ? [dict get $waiting $level] : {}}]
    set pending 0
    dict for {deeper nodes} $waiting {
      if {$deeper > $level && [llength $nodes]} {
        set pending 1
      }
    }
    set split {}
    foreach node $current {
      dict lappend split [tree_band [lindex $node 1] $bands] $node
    }
    set largest [tcl::mathfunc::max 0 {*}[lmap {band nodes} $split {llength $nodes}]]
    set limit [expr {$bands eq "" ? $::tree_fanout : 1}]
    if {!$pending && $largest <= $limit} {
      break
    }
    incr level
    set size [expr {$level == 1 ? $::tree_fanout : $::tree_fanout - $::tree_spare}]
    dict for {band nodes} $split {
      dict lappend waiting $level {*}[tree_level $nodes $level $size]
    }
  }
  foreach node $current {
    set iterm [lindex $node 2]
    $iterm disconnect
    $iterm connect $net
  }
  return $level
}

# band index of a height: 0 below the lowest macro row's middle, then one more for each row passed
proc tree_band {y bands} {
  set band 0
  foreach edge $bands {
    if {$y > $edge} {
      incr band
    }
  }
  return $band
}

proc tree_sink {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y $iterm]
}

# Gated registers get a tree below their gate first, and the gate then joins the clock's tree as a
# node with that many levels beneath it and its own. The gate cell is weak, so it drives only a buffer
# beside it, and the two count as CLOCK_GATE_LEVELS levels.
proc tree_clock {port} {
  set block [ord::get_db_block]
  set halo [expr {$::env(HALO) * [$block getDbUnitsPerMicron]}]
  set ::tree_keepouts {}
  set ::tree_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::tree_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      lappend ::tree_rows [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set ::tree_rows [lsort -integer -unique $::tree_rows]

  set net [[$block findBTerm $port] getNet]
  set waiting {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      set sinks [lmap load [$output getITerms] {expr {[$load isInputSignal] ? [tree_sink $load] : [continue]}}]
      set name clock_gate_driver_$::tree_count
      incr ::tree_count
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
      set gated [odb::dbNet_create $block ${name}_net]
      $gated setSigType CLOCK
      [$driver findITerm A] connect $output
      [$driver findITerm X] connect $gated
      lassign [$inst getLocation] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      set depth [tree_build $gated [dict create 0 $sinks] {}]
      dict lappend waiting [expr {$depth + $::env(CLOCK_GATE_LEVELS)}] [tree_sink $iterm]
    } else {
      dict lappend waiting 0 [tree_sink $iterm]
    }
  }

  set bands [list [lindex $::tree_rows 0] [lindex $::tree_rows end]]

  set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_root_$port]
  set trunk [odb::dbNet_create $block clock_trunk_$port]
  $trunk setSigType CLOCK
  [$root findITerm X] connect $trunk
  set depth [tree_build $trunk $waiting $bands]
  [$root findITerm A] connect $net
  set box [[$block findBTerm $port] getBBox]
  lassign [tree_location [$box xMin] [expr {[$box yMin] + 10 * [$block getDbUnitsPerMicron]}]] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  return [expr {$depth + 1}]
}
