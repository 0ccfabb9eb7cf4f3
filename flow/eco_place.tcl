# PLACEMENT IN FREE SITES
# The routed base is filled, so every free site holds a filler cell. Each
# new cell goes to the nearest run of filler cells in a row that is wide
# enough, its fillers are removed, and no other cell moves. The fillers'
# names are kept for the frozen check's exceptions; the sites left over
# beside a new cell are filled again once every cell is placed.

namespace eval eco_place {
  variable rows {}
  variable runs [dict create]
  variable removed {}
  variable fill_masters {}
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
  set width [[$inst getMaster] getWidth]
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
        set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $y $orient $index $x]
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
