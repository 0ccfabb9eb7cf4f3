# ECO ROUTE OF TOUCHED NETS
# The router rips up and moves nets it was not asked to route, clock trunks
# among them, and it stops with DRT-1010 on wires that an extraction in the
# same session has reordered. The touched nets are therefore routed in a
# session of their own, on a DEF in which every other net is a special net
# with its shapes as special wires, and only their new wires are copied back.

set ::eco_route_dir [file dirname [file normalize [info script]]]

proc eco_route_nets {nets args} {
  array set options [list -threads $::env(NUM_CORES) -top_layer $::env(MAX_ROUTING_LAYER)]
  foreach {option value} $args {
    if {![info exists options($option)]} {
      error "eco_route_nets: unknown option $option"
    }
    set options($option) $value
  }
  set block [ord::get_db_block]
  set work $::env(OBJECTS_DIR)/eco_route
  file mkdir $work
  set start [clock seconds]

  # TOUCHED NETS
  set touched [dict create]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      error "eco_route_nets: no net $name"
    }
    if {[$net isSpecial]} {
      error "eco_route_nets: $name is a special net"
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set touched [$net getName] $net
  }
  set stream [open $work/nets.txt w]
  puts $stream [join [dict keys $touched] \n]
  close $stream

  # HELD WIRES
  # Compared entry by entry in the wire encoding, which is stricter than
  # comparing shapes.
  set held [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      dict set held [$net getName] [eco_wire_encoding $net]
    }
  }

  # HOLD COPY
  write_def $work/before.def
  exec $::env(PYTHON_EXE) $::eco_route_dir/eco_route_def.py hold --lef $::env(TECH_LEF) \
    --nets $work/nets.txt $work/before.def $work/held.def >@ stdout
  set script [open $work/route.tcl w]
  puts $script "source $::eco_route_dir/eco_route.tcl"
  puts $script "eco_route_session $work $options(-top_layer)"
  close $script
  set log $::env(LOG_DIR)/eco_route.log
  file delete -force $work/after.def
  if {[catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $options(-threads) \
        $work/route.tcl > $log 2>@1} message]} {
    error "eco_route_nets: the routing session failed, see $log: $message"
  }
  exec $::env(PYTHON_EXE) $::eco_route_dir/eco_route_def.py wires --nets $work/nets.txt \
    $work/after.def $work/wires.txt >@ stdout

  # NEW WIRES
  set layers [eco_copy_wires $work/wires.txt]

  # CHECKS
  set failures {}
  set open {}
  dict for {name net} $touched {
    if {[eco_open_pins $net]} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    lappend failures "[llength $open] touched nets are not connected, such as [lindex $open 0]"
  }
  set violations [eco_drc_count $::env(REPORTS_DIR)/eco_route_drc.rpt]
  if {$violations} {
    lappend failures "the router left $violations violations"
  }
  set changed {}
  dict for {name encoding} $held {
    if {[eco_wire_encoding [$block findNet $name]] ne $encoding} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    lappend failures "[llength $changed] held nets changed their wires, such as [lindex $changed 0]"
  }
  set seconds [expr {[clock seconds] - $start}]
  puts "eco_route_nets: [dict size $touched] nets routed on [join $layers {, }],\
    $violations violations, [llength $changed] of [dict size $held] held nets changed, $seconds s\
    on $options(-threads) threads"
  if {[llength $failures]} {
    error "eco_route_nets: [join $failures {; }]"
  }
  return [dict create nets [dict size $touched] violations $violations changed [llength $changed] \
    layers $layers seconds $seconds]
}

# ROUTING SESSION
# Runs in its own OpenROAD on the hold copy, with the flow's layers and
# adjustments. The held nets, being special, are obstructions to both
# routers and are never ripped up.
proc eco_route_session {work top_layer} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $work/held.def

  if {[info exists ::env(FASTROUTE_TCL)]} {
    source $::env(FASTROUTE_TCL)
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion.rpt -verbose

  set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  foreach {variable option} {DETAILED_ROUTE_END_ITERATION -droute_end_iter
      VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend arguments $option $::env($variable)
    }
  }
  file delete -force $::env(REPORTS_DIR)/eco_route_drc.rpt
  detailed_route {*}$arguments
  write_def $work/after.def
}

# Each wire is encoded again path by path as the DEF gives it, on the
# net's own rule except where a path tapers to the default.
proc eco_copy_wires {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set layers [dict create]
  set net "NULL"
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    set words [split $line]
    switch -- [lindex $words 0] {
      net {
        if {$net != "NULL"} {
          $encoder end
        }
        set net [$block findNet [lindex $words 1]]
        if {$net == "NULL"} {
          error "eco_route_nets: no net [lindex $words 1] for the routed wires"
        }
        $encoder begin [odb::dbWire_create $net]
        set rule [$net getNonDefaultRule]
      }
      path {
        set layer [$tech findLayer [lindex $words 1]]
        if {$rule != "NULL" && [lindex $words 2] ne "taper"} {
          $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer ROUTED
        }
        set landed 0
      }
      point {
        $encoder addPoint {*}[lrange $words 1 end]
        if {$landed} {
          dict set layers [$layer getName] 1
        }
        set landed 1
      }
      via {
        set via [$tech findVia [lindex $words 1]]
        if {$via != "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia [lindex $words 1]]
          if {$via == "NULL"} {
            error "eco_route_nets: no via [lindex $words 1]"
          }
          $encoder addVia $via
        }
        set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
        set landed 1
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
    }
  }
  close $stream
  if {$net != "NULL"} {
    $encoder end
  }
  set order {}
  foreach layer [$tech getLayers] {
    if {[dict exists $layers [$layer getName]]} {
      lappend order [$layer getName]
    }
  }
  return $order
}

proc eco_wire_encoding {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return ""
  }
  set entries {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend entries [$wire getOpcode $index] [$wire getData $index]
  }
  return $entries
}

# CONNECTIVITY
# Segments, vias and pin shapes are joined where they touch on one layer,
# and a net is open when its pins fall in more than one group. A via counts
# as a point on each of its two layers.
proc eco_open_pins {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
  }
  set items {}
  set pins 0
  foreach iterm [$net getITerms] {
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend items $shapes
    incr pins
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend items $shapes
    incr pins
  }

  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend items [list [list [[$via getBottomLayer] getName] $x $y $x $y] \
          [list [[$via getTopLayer] getName] $x $y $x $y]]
      } else {
        lappend items [list [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }

  set count [llength $items]
  for {set index 0} {$index < $count} {incr index} {
    set group($index) $index
  }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      if {[eco_touch [lindex $items $first] [lindex $items $second]]} {
        set a [eco_group group $first]
        set b [eco_group group $second]
        set group($a) $b
      }
    }
  }
  set roots {}
  for {set index 0} {$index < $pins} {incr index} {
    lappend roots [eco_group group $index]
  }
  return [expr {[llength [lsort -unique $roots]] > 1}]
}

proc eco_group {name index} {
  upvar $name group
  while {$group($index) != $index} {
    set index $group($index)
  }
  return $index
}

proc eco_touch {shapes others} {
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    foreach other $others {
      lassign $other other_layer u1 v1 u2 v2
      if {$layer eq $other_layer && $x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# The router's report lists one violation per entry, and is left empty
# when it ends clean.
proc eco_drc_count {report} {
  if {![file exists $report]} {
    error "eco_route_nets: the router wrote no report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
