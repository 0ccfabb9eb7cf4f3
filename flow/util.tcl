proc ports_in_order { patterns } {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if { [lsearch -exact $names $name] < 0 && [lsearch -exact $group $name] < 0 } {
        lappend group $name
      }
    }
    if { [llength $group] == 0 } {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spreads the ports evenly from one point to another along an edge of the die,
# in the order given, taking the layers in turn.
proc place_pin_row { ports edge from to layers } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength $ports]
  set step [expr { $count > 1 ? ($to - $from) / double($count - 1) : 0.0 }]
  set i 0
  foreach port $ports {
    set position [expr { $from + $i * $step }]
    switch $edge {
      south { set location [list $position [expr { [$die yMin] / double($dbu) }]] }
      north { set location [list $position [expr { [$die yMax] / double($dbu) }]] }
      west  { set location [list [expr { [$die xMin] / double($dbu) }] $position] }
      east  { set location [list [expr { [$die xMax] / double($dbu) }] $position] }
    }
    if { $edge == "south" || $edge == "north" } {
      set size {0.26 0.78}
    } else {
      set size {0.78 0.26}
    }
    set layer [lindex $layers [expr { $i % [llength $layers] }]]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc find_macros { master_pattern name_pattern count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK"
         && [string match $master_pattern [$master getName]]
         && [string match $name_pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    error "expected $count instances of $master_pattern named $name_pattern, found [llength $found]"
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }] \
    [expr { [$core xMax] / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]
}

proc macro_size { inst } {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]]
}

# Rounds down to whole sites (0.48 um) or rows (3.78 um) from the core's
# corner, so that the rows cut around a macro end cleanly.
proc snap_down { value origin pitch } {
  return [expr { $origin + floor(($value - $origin) / $pitch) * $pitch }]
}

proc keep_out { inst margin } {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pad [expr { round($margin * $dbu) }]
  set blockage [odb::dbBlockage_create $block \
    [expr { [$box xMin] - $pad }] [expr { [$box yMin] - $pad }] \
    [expr { [$box xMax] + $pad }] [expr { [$box yMax] + $pad }]]
  return $blockage
}

proc check_all_pins_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] != "POWER" && [$bterm getSigType] != "GROUND"
         && [$bterm getFirstPinPlacementStatus] == "NONE" } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] > 0 } {
    error "ports without a pin: $missing"
  }
}
