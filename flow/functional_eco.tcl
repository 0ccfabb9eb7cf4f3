# FUNCTIONAL ECO ON THE ROUTED TOP
# Release 1.2's cfg reset change, applied to the top's final 1.1 database
# (5_9_base.odb, a copy of the base's 6_final.odb) and written as
# 5_9_eco.odb of the eco variant, which flow/eco_repair.tcl takes on. Base cells keep their places and sizes;
# only the ECO's own cells are placed, in filler sites, and only the nets
# that they touch are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_base.odb 5_9_base.sdc
set_propagated_clock [all_clocks]
source flow/eco_procs.tcl
source flow/eco_place.tcl
source flow/eco_route.tcl
source flow/eco_stage.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set work $::env(RESULTS_DIR)
set fill_masters $::env(FILL_CELLS)
set base_count [llength [$block getInsts]]

# BASE NAMES
set out [open $work/eco_base_cells.txt w]
foreach inst [$block getInsts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
set out [open $work/eco_base_nets.txt w]
foreach net [$block getNets] {
  puts $out [$net getName]
}
close $out

# CONES
puts [exec python3 flow/eco_cones.py $::env(ECO_NETLIST) $::env(ECO_BASE_NETLIST) $::env(ECO_LIBERTY) \
  $::env(ECO_REGISTERS) $work/eco_base_cells.txt $work/eco_base_nets.txt $work/eco_cones.tcl]
source $work/eco_cones.tcl
extract_outside
changed_path_report $eco_changed_registers $::env(REPORTS_DIR)/eco_paths_before.txt "base, extracted"
set out [open $work/eco_changed_registers.txt w]
foreach name $eco_changed_registers {
  puts $out $name
}
close $out

set touched [dict create]
set new_insts {}
set tie_requests {}
set clock_requests {}
set changed_pins 0
set serial 0


proc new_net {name} {
  set net [$::block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# A port's loads hang on its input buffer's output, since sign-off wants a
# buffer at every port. The new gates take the port through a buffer of
# their own: in the first trial they loaded s_axil_awvalid's input buffer
# past its capacitance limit (0.32 pF for 0.30) and slowed it by 0.3 ns.
set port_buffers [dict create]
proc port_net {name} {
  if {[dict exists $::port_buffers $name]} {
    return [dict get $::port_buffers $name]
  }
  set net [port_input_net $name]
  set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] "eco_cfg_port_[dict size $::port_buffers]"]
  lappend ::new_insts $buffer
  [$buffer findITerm A] connect $net
  touch $net
  set output [odb::dbNet_create $::block "eco_cfg_port_net_[dict size $::port_buffers]"]
  [$buffer findITerm X] connect $output
  touch $output
  dict set ::port_buffers $name $output
  return $output
}

proc port_input_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm == "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::db findMaster sg13g2_antennanp]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  error "eco: port $name has no input buffer"
}

# Returns the net for a cone reference, or "" for a tie, which is
# requested for the pin.
proc resolve {key iterm} {
  lassign $key kind name pin
  switch $kind {
    port {
      return [port_net $name]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst == "NULL"} {
        error "eco: no instance $name"
      }
      set source [$inst findITerm $pin]
      if {$source == "NULL" || [$source getNet] == "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return [$source getNet]
    }
    net {
      if {[string match eco_cfg_net_* $name]} {
        return [new_net $name]
      }
      set net [$::block findNet $name]
      if {$net == "NULL"} {
        error "eco: no net $name"
      }
      return $net
    }
    tie {
      lappend ::tie_requests [list $iterm $name]
      return ""
    }
  }
  error "eco: cannot read the reference '$key'"
}

proc attach {iterm key} {
  set old [$iterm getNet]
  if {$old != "NULL"} {
    touch $old
    $iterm disconnect
  }
  set net [resolve $key $iterm]
  if {$net ne ""} {
    $iterm connect $net
    touch $net
  }
}

# NEW CELLS
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "eco: no master $master_name"
  }
  if {[lsearch -exact $eco_new_registers $name] < 0} {
    set name "eco_cfg[string map {_ {}} $name]"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach pin_entry $pins {
    lassign $pin_entry pin key
    set iterm [$inst findITerm $pin]
    if {$key eq "clock"} {
      lappend clock_requests $iterm
    } elseif {$key eq "none"} {
      continue
    } elseif {[$iterm isOutputSignal]} {
      set net [new_net [lindex $key 1]]
      $iterm connect $net
      touch $net
    } else {
      attach $iterm $key
    }
  }
}

# CHANGED REGISTERS
set and_master [$db findMaster sg13g2_and2_1]
set clear_gates [dict create]
foreach entry $eco_reconnect {
  lassign $entry name pins
  set register [$block findInst $name]
  if {$register == "NULL"} {
    error "eco: no register $name"
  }
  foreach pin_entry $pins {
    lassign $pin_entry pin key
    set iterm [$register findITerm $pin]
    incr changed_pins
    if {[lindex $key 0] eq "and"} {
      set data [$iterm getNet]
      set gate [odb::dbInst_create $block $and_master "eco_cfg_clear_[incr serial]"]
      lappend new_insts $gate
      dict set clear_gates [$gate getName] $register
      [$gate findITerm A] connect $data
      attach [$gate findITerm B] [lrange $key 1 end]
      set output [odb::dbNet_create $block "eco_cfg_clear_net_$serial"]
      [$gate findITerm X] connect $output
      touch $data
      $iterm disconnect
      $iterm connect $output
      touch $output
    } else {
      attach $iterm $key
    }
  }
}
puts "eco: [llength $new_insts] cells added, $changed_pins register pins changed"

# TARGETS
# Each new cell starts at the mean of the base pins that it connects to and
# is drawn to its new neighbours in a few rounds.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set targets [dict create]
set anchors [dict create]
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![dict exists $is_new [[$other getInst] getName]]} {
        lappend points [pin_location $other]
      }
    }
  }
  dict set anchors [$inst getName] $points
}
proc mean {points} {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $points]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}
foreach inst $new_insts {
  set points [dict get $anchors [$inst getName]]
  if {[llength $points] > 0} {
    dict set targets [$inst getName] [mean $points]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    set points [dict get $anchors [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && [dict exists $targets $other_name]} {
          lappend points [dict get $targets $other_name]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set targets [$inst getName] [mean $points]
    }
  }
}
# A clear gate stands where its register's data input was, so that the
# base's driver sees about the load it had. In the first trial the gates
# drifted up to 43 um towards the clear tree, and the extra wire cost the
# window entry's path from s_axil_awvalid 0.5 ns at its driver.
dict for {name register} $clear_gates {
  dict set targets $name [pin_location [$register findITerm D]]
}
foreach inst $new_insts {
  if {![dict exists $targets [$inst getName]]} {
    error "eco: no target for [$inst getName]"
  }
}

# CLOCKS
# A new register takes the clock net of the nearest changed register.
foreach iterm $clock_requests {
  lassign [dict get $targets [[$iterm getInst] getName]] tx ty
  set best ""
  set best_distance 1e30
  foreach name $eco_changed_registers {
    set register [$block findInst $name]
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $register
    }
  }
  set clock [[$best findITerm CLK] getNet]
  $iterm connect $clock
  touch $clock
  puts "eco: [[$iterm getInst] getName] clocked from [$clock getName], as [$best getName]"
}

# TIES
# Tied pins are gathered into groups of at most eight within a square of
# TIE_DISTANCE_UM, as the flow's tie sharing does, each with its own cell.
set reach [expr {$::env(TIE_DISTANCE_UM) * $dbu}]
set tie_groups {}
foreach level {1 0} {
  set pending {}
  foreach request $tie_requests {
    lassign $request iterm value
    if {$value == $level} {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $targets $name]} {
        lassign [dict get $targets $name] x y
      } else {
        lassign [pin_location $iterm] x y
      }
      lappend pending [list $iterm $x $y]
    }
  }
  set pending [lsort -integer -index 1 [lsort -integer -index 2 $pending]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] first fx fy
    set group [list [lindex $pending 0]]
    set rest {}
    foreach entry [lrange $pending 1 end] {
      lassign $entry iterm x y
      if {[llength $group] < 8 && abs($x - $fx) <= $reach && abs($y - $fy) <= $reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set pending $rest
    lappend tie_groups [list $level $group]
  }
}
foreach entry $tie_groups {
  lassign $entry level group
  set master [$db findMaster [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set tie [odb::dbInst_create $block $master "eco_cfg_tie_[incr serial]"]
  lappend new_insts $tie
  set net [odb::dbNet_create $block "eco_cfg_tie_net_$serial"]
  [$tie findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
  set points {}
  foreach member $group {
    lassign $member iterm x y
    $iterm connect $net
    lappend points [list $x $y]
  }
  touch $net
  dict set targets [$tie getName] [mean $points]
}
puts "eco: [llength $tie_groups] tie cells for [llength $tie_requests] tied pins"

# PLACEMENT
set xs {}
set ys {}
dict for {name point} $targets {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
set margin [expr {150 * $dbu}]
set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "eco: [eco_place::index $fill_masters $box] rows of filler runs indexed"

place_new $new_insts

# REPAIR BEFORE ROUTING
# The base is held, so repair buffers the new nets alone (the clear net
# reaches every changed register), on the placement's estimate. Timing is
# repaired only on the extracted routes below: on the estimate the base's
# own paths read up to 1.2 ns from their routed values.
proc hold_base {on} {
  foreach inst [$::block getInsts] {
    if {![dict exists $::is_new [$inst getName]]
        && [lsearch -exact $::fill_masters [[$inst getMaster] getName]] < 0} {
      $inst setDoNotTouch $on
    }
  }
  foreach net [$::block getNets] {
    if {![string match eco_cfg_* [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch $on
    }
  }
}



set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set known [known_cells]
hold_base 1
estimate_parasitics -placement
summary "new cells placed, estimated"
for {set round 1} {$round <= 3} {incr round} {
  repair_design -slew_margin 20 -cap_margin 20
}
hold_base 0
set repair_insts [new_cells_since $known]
puts "eco: [llength $repair_insts] buffers on the new nets"
place_new $repair_insts
lappend new_insts {*}$repair_insts
foreach inst $repair_insts {
  dict set is_new [$inst getName] 1
}
estimate_parasitics -placement
summary "new nets buffered, estimated"
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] > 9} {
      puts "eco: [$inst getName] drives [expr {[llength [$net getITerms]] - 1}] pins on [$net getName]:\
        [lmap load [$net getITerms] { expr {$load eq $iterm ? [continue] : "[[$load getInst] getName]/[[$load getMTerm] getName]"} }]"
    }
  }
}
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement -verbose

# ROUTING
# Every net of a new cell is routed, and so is every net that lost a pin.
set route_nets [route_touched $new_insts]


# HAND-OVER
# The repair stage takes the new cells, which it alone may size, the nets
# routed, the fillers removed and the new registers for its records.
foreach {file items} [list eco_cells.txt [lmap inst $new_insts {$inst getName}] eco_routed_nets.txt $route_nets \
    eco_new_registers.txt $eco_new_registers] {
  set out [open $work/$file w]
  foreach item $items {
    puts $out $item
  }
  close $out
}
set out [open $work/eco_pins.txt w]
puts $out $changed_pins
close $out
set out [open $work/eco_removed_fillers.txt w]
foreach name [eco_place::removed] {
  puts $out $name
}
close $out
orfs_write_db $work/5_9_eco.odb
file copy -force $work/5_9_base.sdc $work/5_9_eco.sdc
puts "eco: [expr {[llength [$block getInsts]] - $base_count}] instances more than the base"
