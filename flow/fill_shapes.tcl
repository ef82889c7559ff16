# Fill rectangles from the filled layout, in um, either as fill of the database or as special wires of
# VSS. A window {x1 y1 x2 y2} in um keeps only the rectangles that touch it.
proc add_fill {path kind {window {}}} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set scale [$tech getDbUnitsPerMicron]
  if {$kind eq "ground"} {
    set ground [$block findNet VSS]
    if {$ground eq "NULL" || ![$ground isSpecial]} {
      error "no special net VSS to carry the fill"
    }
    set wire [odb::dbSWire_create $ground ROUTED]
  } elseif {$kind ne "fill"} {
    error "fill kind $kind is neither fill nor ground"
  }
  set layers [dict create]
  set count 0
  set input [open $path]
  while {[gets $input line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {[llength $window]} {
      lassign $window left bottom right top
      if {$x2 < $left || $x1 > $right || $y2 < $bottom || $y1 > $top} {
        continue
      }
    }
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        close $input
        error "fill on $name, which the technology does not have"
      }
      dict set layers $name $layer
    }
    set box [list [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]]
    if {$kind eq "ground"} {
      odb::dbSBox_create $wire [dict get $layers $name] {*}$box FILLWIRE
    } else {
      odb::dbFill_create $block 0 0 [dict get $layers $name] {*}$box
    }
    incr count
  }
  close $input
  if {$count == 0} {
    error "no fill rectangle read from $path"
  }
  puts "fill: $count rectangles added as $kind"
  return $count
}
