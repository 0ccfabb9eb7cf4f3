# PLACEMENT IN FREE SITES
# The routed base is filled, so every free site holds a filler cell. Each
# new cell goes to the nearest run of filler cells in a row that is wide
# enough, its fillers are removed, and no other cell moves. The fillers'
# names are kept for the frozen check's exceptions; the sites left over
# beside a new cell are filled again once every cell is placed. The other
# nets' wires stay where they are, so a cell is placed only where no Metal2
# wire or Via1 of theirs lies within reach of its pins: the router cannot
# reach a pin under such a wire and leaves a short (146 Metal2 shorts in
# the first trial, which took sites without looking).

namespace eval eco_place {
  variable rows {}
  variable runs [dict create]
  variable removed {}
  variable fill_masters {}
  variable covers [dict create]
  variable pins [dict create]
  variable reach 300
}

# Metal2 wires and Via1 cuts inside the box, by row.
proc eco_place::index_covers {box} {
  variable rows
  variable covers
  variable reach
  lassign $box box_x0 box_y0 box_x1 box_y1
  set block [ord::get_db_block]
  set covers [dict create]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire == "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via == "NULL" || ![string match Via1* [$via getName]]} {
            continue
          }
          set bounds [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } elseif {[[$shape getTechLayer] getName] eq "Metal2"} {
          set bounds [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
          continue
        }
        lassign $bounds x0 y0 x1 y1
        if {$x1 < $box_x0 || $x0 > $box_x1 || $y1 < $box_y0 || $y0 > $box_y1} {
          continue
        }
        foreach row $rows {
          lassign $row y orient site_width height
          if {$y0 < $y + $height + $reach && $y1 > $y - $reach} {
            dict lappend covers $y [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] \
              [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
            incr count
          }
        }
      }
    }
  }
  return $count
}

# The signal pins' Metal1 boxes of a master, relative to its origin, for
# each row orientation.
proc eco_place::pin_boxes {master orient} {
  variable pins
  set key "[$master getName] $orient"
  if {[dict exists $pins $key]} {
    return [dict get $pins $key]
  }
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set x0 [$geometry xMin]
        set x1 [$geometry xMax]
        if {$orient eq "MX"} {
          set y0 [expr {$height - [$geometry yMax]}]
          set y1 [expr {$height - [$geometry yMin]}]
        } else {
          set y0 [$geometry yMin]
          set y1 [$geometry yMax]
        }
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    }
  }
  dict set pins $key $boxes
  return $boxes
}

proc eco_place::covered {master orient x y} {
  variable covers
  if {![dict exists $covers $y]} {
    return 0
  }
  set boxes [pin_boxes $master $orient]
  foreach cover [dict get $covers $y] {
    lassign $cover a b c d
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$a < $x + $x1 && $x + $x0 < $c && $b < $y + $y1 && $y + $y0 < $d} {
        return 1
      }
    }
  }
  return 0
}

proc eco_place::index {fill_masters box} {
  variable rows
  variable runs
  variable removed
  set block [ord::get_db_block]
  set eco_place::fill_masters $fill_masters
  lassign $box box_x0 box_y0 box_x1 box_y1
  set rows {}
  foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    if {$y < $box_y0 || $y > $box_y1} {
      continue
    }
    lappend rows [list $y [$row getOrient] [$site getWidth] [$site getHeight] $x]
  }
  set runs [dict create]
  set removed {}
  set members [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_masters $master] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $box_y0 || $y > $box_y1 || $x < $box_x0 || $x > $box_x1} {
      continue
    }
    dict lappend members $y [list $x [[$inst getMaster] getWidth] [$inst getName]]
  }
  set cover_count [index_covers $box]
  puts "eco_place: $cover_count Metal2 and Via1 shapes near the rows"
  dict for {y cells} $members {
    set row_runs {}
    set current {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x width name
      if {$current ne "" && [lindex $current 1] == $x} {
        lset current 1 [expr {$x + $width}]
        set names [lindex $current 2]
        lappend names [list $x $width $name]
        lset current 2 $names
      } else {
        if {$current ne ""} {
          lappend row_runs $current
        }
        set current [list $x [expr {$x + $width}] [list [list $x $width $name]]]
      }
    }
    if {$current ne ""} {
      lappend row_runs $current
    }
    dict set runs $y $row_runs
  }
  return [dict size $runs]
}

# Places inst as near to (tx, ty), in database units, as a free run allows.
proc eco_place::place {inst tx ty} {
  variable rows
  variable runs
  variable removed
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set best ""
  set best_cost 1e30
  foreach row $rows {
    lassign $row y orient site_width height origin
    set dy [expr {abs($y + $height / 2 - $ty)}]
    if {$dy >= $best_cost || ![dict exists $runs $y]} {
      continue
    }
    set index 0
    foreach run [dict get $runs $y] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {$tx - $width / 2}]
        set x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
        set x [expr {max($x0, min($x, $x1 - $width))}]
        set positions {}
        for {set candidate $x0} {$candidate + $width <= $x1} {incr candidate $site_width} {
          lappend positions [list [expr {abs($candidate - $x)}] $candidate]
        }
        foreach position [lsort -integer -index 0 $positions] {
          set candidate [lindex $position 1]
          set cost [expr {abs($candidate + $width / 2 - $tx) + $dy}]
          if {$cost >= $best_cost} {
            break
          }
          if {![covered $master $orient $candidate $y]} {
            set best_cost $cost
            set best [list $y $orient $index $candidate]
            break
          }
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "eco_place: no free run of [expr {$width}] units for [$inst getName]"
  }
  lassign $best y orient index x
  set row_runs [dict get $runs $y]
  lassign [lindex $row_runs $index] x0 x1 fills
  set left {}
  set right {}
  foreach fill $fills {
    lassign $fill fx fw name
    if {$fx + $fw <= $x} {
      lappend left $fill
    } elseif {$fx >= $x + $width} {
      lappend right $fill
    } else {
      set filler [$block findInst $name]
      if {$filler == "NULL"} {
        error "eco_place: filler $name is gone"
      }
      odb::dbInst_destroy $filler
      lappend removed $name
    }
  }
  set replacement {}
  if {$x > $x0} {
    lappend replacement [list $x0 $x $left]
  }
  if {$x + $width < $x1} {
    lappend replacement [list [expr {$x + $width}] $x1 $right]
  }
  set row_runs [lreplace $row_runs $index $index {*}$replacement]
  dict set runs $y $row_runs
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

proc eco_place::removed {} {
  variable removed
  return $removed
}
