# ECO PROCEDURES
# Shared by the ECO on the routed database (flow/eco.tcl) and the closure
# round after it (flow/closure.tcl). Each procedure's defaults keep the
# behaviour that flow/eco.tcl has always had.

define_process_corner -ext_model_index 0 X

# The kit's default_max_transition, which every cell input takes
set ::cell_slew_limit 2.5074

# RC CORNERS
# Sign-off extracts with the kit's OpenRCX rules and scales each corner's
# capacitance by its RC: maximum (1.12) at the slow corner, minimum (0.88)
# at the fast one. Every repair after routing reads the same scaled
# extraction for its corner. On the nominal extraction alone, setup read
# 0.28 ns optimistic on run T7's one failing path.
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_extracted.spef
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(RESULTS_DIR)/eco_extracted_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
      error "extract: no capacitance unit to scale in $spef"
    }
    read_spef -corner $corner $scaled
    file delete -force $scaled
  }
  file delete -force $spef
  sta::find_timing_cmd 1
}

proc summary {stage} {
  puts "eco: $stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# Legalizes the new and resized cells with every other cell locked, then
# routes the design again along its global routes, with the nets of the
# changed cells routed globally again. Antenna repair and detailed routing
# alternate until check_antennas passes or the rounds run out.
# PARTITION OUTPUT DIODES
# Before routing, every top gate that a partition output drives gets a
# diode beside it (flow/vre_top/antenna.tcl), since the kit's deck credits
# the partition's driver, which only a higher metal joins to the top net.
# A repair or a hold strip after that can put a new gate on such a net and
# leave the diode on the old gate's new net: run T15's ECO put wire
# buffers on two partition outputs whose nets then had no diode (cumulative
# ratios 266.3 and 379.3 under the stricter deck). Each such gate gets a
# diode again, within this distance of its location, before the changes
# are placed and routed.
set ::partition_diode_reach 20.0
proc partition_output_diodes {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set partition_master [$db findMaster vre_channel]
  if {$partition_master == "NULL"} {
    return 0
  }
  set diode_master [$db findMaster sg13g2_antennanp]
  set reach [$block micronsToDbu $::partition_diode_reach]
  set count 0
  set serial 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] != $partition_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
        continue
      }
      set diodes {}
      set gates {}
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load_inst getMaster] == $diode_master} {
          lappend diodes [$load_inst getLocation]
        } elseif {[$load isInputSignal] && [[$load_inst getMaster] getType] eq "CORE"} {
          lappend gates [$load_inst getLocation]
        }
      }
      foreach gate $gates {
        lassign $gate x y
        set near 0
        foreach diode $diodes {
          lassign $diode dx dy
          if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            set near 1
            break
          }
        }
        if {$near} {
          continue
        }
        set name "eco_partition_diode_$serial"
        while {[$block findInst $name] != "NULL"} {
          incr serial
          set name "eco_partition_diode_$serial"
        }
        set diode [odb::dbInst_create $block $diode_master $name]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend diodes [list $x $y]
        incr count
      }
    }
  }
  if {$count > 0} {
    global_connect
  }
  puts "eco: $count diodes added beside gates on partition outputs"
  return $count
}

proc route_changes {before {antenna_rounds 1} {stem 5_4_eco}} {
  set block [ord::get_db_block]
  partition_output_diodes
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  # The router cannot take up its own wires again in this release: it stops
  # with DRT-1010 where a path ends in an extended point, and finds the rest
  # in violation. Every signal and clock wire is taken up, and the design is
  # routed again in detail along the global routes, with the changed nets
  # routed globally again.
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "eco: $changed cells new, moved or resized, [dict size $nets] nets with them, $wires wires taken up"

  global_route -end_incremental
  set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    if {![check_antennas]} {
      break
    }
    puts "eco: antenna repair, round $round of $antenna_rounds"
    repair_antennas
    detailed_route {*}$arguments
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

# SLEW AND CAPACITANCE
# repair_design sees no wire on an extracted net (EST-0027), and a net that
# repair has touched loses its extracted wire. Ahead of repair, nets whose
# extracted slew or load comes within 20% of the limit, or whose fanout is
# over it, get buffers that take over their loads.
# With ::macro_slew_mend set, the list also takes each net into an SRAM
# input whose slew is over it: the SRAMs allow 0.595 ns at the slow corner,
# against 2.51 ns at the cells, and the design-wide margin of mend_electrical
# leaves them none.
proc electrical_nets {} {
  set nets [electrical_nets_of_limits]
  if {![info exists ::macro_slew_mend]} {
    return $nets
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew ne "INF" && $slew > $::macro_slew_mend} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set nets [get_full_name $net] $net
        }
      }
    }
  }
  return $nets
}

proc electrical_nets_of_limits {} {
  set nets [dict create]
  foreach check {-max_slew -max_capacitance -max_fanout} {
    # The report is captured at global level, where its body is evaluated.
    set ::electrical_check $check
    with_output_to_variable ::electrical_text {
      report_check_types $::electrical_check -violators -digits 3
    }
    set text $::electrical_text
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  return $nets
}

# Names of new cells and nets count on from the highest in use.
set ::eco_index 0

proc eco_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# With ports set, a net driven by an input port first gets a buffer beside
# the port, which takes over every load: buffer_ports passes over inputs
# held by case analysis.
proc mend_electrical {{ports 0}} {
  set_max_transition [expr {0.8 * $::cell_slew_limit}] [current_design]
  set_max_capacitance 0.24 [current_design]
  set electrical [electrical_nets]
  set block_db [ord::get_db_block]
  set buffered 0
  set resized 0
  set port_buffers 0
  dict for {name net} $electrical {
    set db_net [$block_db findNet $name]
    if {$db_net == "NULL" || [$db_net getSigType] eq "CLOCK" || [string match clknet_* $name]} {
      continue
    }
    set driver "NULL"
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL" && $ports && [llength [$db_net getBTerms]] == 1
        && [[lindex [$db_net getBTerms] 0] getIoType] eq "INPUT"} {
      set port [lindex [$db_net getBTerms] 0]
      lassign [$port getFirstPinLocation] ok port_x port_y
      incr port_buffers
      incr ::eco_index
      while {[$block_db findInst eco_port_buffer_$::eco_index] != "NULL" || [$block_db findNet eco_port_net_$::eco_index] != "NULL"} {
        incr ::eco_index
      }
      set buffer [eco_cell sg13g2_buf_16 eco_port_buffer_$::eco_index $port_x $port_y]
      set output [odb::dbNet_create $block_db eco_port_net_$::eco_index]
      foreach sink [$db_net getITerms] {
        $sink disconnect
        $sink connect $output
      }
      [$buffer findITerm A] connect $db_net
      [$buffer findITerm X] connect $output
      puts "eco: input $name buffered at its port"
      set db_net $output
      set driver [$buffer findITerm X]
      if {[llength [$output getITerms]] <= 9} {
        continue
      }
    }
    if {$driver == "NULL"} {
      puts "eco: $name has no cell driver, left alone"
      continue
    }
    # A small buffer that drives a long net is sized up in place, since a new
    # buffer beside it leaves the long net, and its antenna diodes, on one
    # output. Other drivers get new buffers, made in the database because
    # insert_buffer crashes while it names them in this release. Loads go in
    # groups of at most 8, the library's fanout limit, ordered west to east,
    # with a buffer at the middle of each group, or beside the driver for a
    # single group.
    set sinks {}
    foreach sink [$db_net getITerms] {
      if {![$sink isOutputSignal]} {
        lassign [$sink getAvgXY] ok sink_x sink_y
        lappend sinks [list $sink_x $sink_y $sink pin]
      }
    }
    foreach port [$db_net getBTerms] {
      lassign [$port getFirstPinLocation] ok port_x port_y
      lappend sinks [list $port_x $port_y $port port]
    }
    set sinks [lsort -integer -index 0 $sinks]
    set groups [expr {([llength $sinks] + 7) / 8}]
    set driver_master [[$driver getInst] getMaster]
    if {$groups == 1 && [regexp {^sg13g2_buf_[124]$} [$driver_master getName]]} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      incr resized
      continue
    }
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {8 * $group}] [expr {8 * $group + 7}]]
      if {$groups == 1} {
        lassign [$driver getAvgXY] ok x y
      } else {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      }
      incr buffered
      incr ::eco_index
      while {[$block_db findInst eco_buffer_$::eco_index] != "NULL" || [$block_db findNet eco_net_$::eco_index] != "NULL"} {
        incr ::eco_index
      }
      set buffer [eco_cell sg13g2_buf_8 eco_buffer_$::eco_index $x $y]
      set output [odb::dbNet_create $block_db eco_net_$::eco_index]
      foreach member $members {
        set sink [lindex $member 2]
        $sink disconnect
        $sink connect $output
      }
      [$buffer findITerm A] connect $db_net
      [$buffer findITerm X] connect $output

      # A net keeps the name of its port, or the netlist would tie the port's
      # name to both nets.
      foreach member $members {
        lassign $member member_x member_y port kind
        if {$kind eq "port" && [$db_net getName] eq [$port getName]} {
          $db_net rename eco_input_$::eco_index
          $output rename [$port getName]
        }
      }
    }
  }
  puts "eco: $resized drivers sized up, $buffered buffers and $port_buffers port buffers on the\
    [dict size $electrical] nets near the slew or capacitance limit or over the fanout limit"
  set_max_transition $::cell_slew_limit [current_design]
  set_max_capacitance 10 [current_design]
}

# SURPLUS HOLD DELAY
# Hold repair ahead of a clock balance can leave delay cells on paths whose
# launch clock has since moved later. A hold cell is taken out, one at a
# time, while the worst hold slack through it stays above the cell's own
# early delay and the hold margin. The worst hold slack is the fast
# corner's, where the early delay is taken. Cells on paths short of setup
# margin go first. With spare given, every other hold cell whose hold slack
# also clears spare is taken out too, since it serves no check. Hold repair
# follows and puts back only what the balanced clocks, at every corner,
# still need.
# The other mode's hold is timed in a session of its own (flow/hold_scan.tcl)
# before the strip, which gives each cell's worst path there: its slack,
# the cell's delay and its endpoint. Each endpoint has a budget, its worst
# slack less the margin, and a cell goes only where its delay fits in the
# budget of its endpoint, which it then uses up. Strings of delay cells on
# one path are so counted together. The net that takes over a cell's loads
# must stay within the fanout limit, and its estimated slew within the slew
# margin.
proc other_mode_paths {path} {
  set cells [dict create]
  set budgets [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^HOLD (\S+) none$} $line -> name]} {
      dict set cells $name none
    } elseif {[regexp {^HOLD (\S+) (\S+) (\S+) (\S+)$} $line -> name slack own endpoint]} {
      dict set cells $name [list $own $endpoint]
      if {![dict exists $budgets $endpoint] || $slack < [dict get $budgets $endpoint]} {
        dict set budgets $endpoint $slack
      }
    } else {
      error "strip_hold_cells: unreadable line in $path: $line"
    }
  }
  close $stream
  if {![dict size $cells]} {
    error "strip_hold_cells: no hold cell in $path"
  }
  return [list $cells $budgets]
}

proc net_load_capacitance {net} {
  # The report is captured at global level, where its body is evaluated.
  set ::strip_net [get_full_name $net]
  with_output_to_variable ::strip_report {
    report_net -digits 5 $::strip_net
  }
  if {![regexp {Total capacitance: (?:[0-9.e+-]+-)?([0-9.e+-]+)} $::strip_report -> capacitance]} {
    error "strip_hold_cells: no capacitance for [get_full_name $net]"
  }
  return $capacitance
}

proc takeover_fits {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  # Diodes count as capacitance and not as fanout, as at sign-off.
  set loads -1
  foreach net [list $input_net $output_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set type [[[$iterm getInst] getMaster] getType]
        if {$type eq "CORE_ANTENNACELL"} {
          continue
        }
        incr loads
        if {$type ne "CORE"} {
          return 0
        }
      }
    }
  }
  if {$loads > $::env(FANOUT_LIMIT)} {
    return 0
  }
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins -quiet [$iterm getName]]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  set slew [get_property $driver slew_max]
  set old [net_load_capacitance [get_nets [$input_net getName]]]
  set new [expr {$old + [net_load_capacitance [get_nets [$output_net getName]]]}]
  set limit [expr {$::cell_slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
  return [expr {$slew * $new / $old <= $limit}]
}

proc strip_hold_cells {setup_margin hold_margin {spare ""} {other_mode ""}} {
  lassign [other_mode_paths $other_mode] other budgets
  set threshold [expr {$spare eq "" ? $hold_margin : $hold_margin + $spare}]
  dict for {endpoint slack} $budgets {
    dict set budgets $endpoint [expr {$slack - $threshold}]
  }
  set candidates {}
  foreach cell [get_cells -quiet hold*] {
    set master [get_property $cell ref_name]
    if {![regexp {^sg13g2_(dlygate4sd[0-9]_1|buf_[0-9]+)$} $master]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set setup [get_property $output slack_max]
    if {$setup eq "INF"} {
      if {$spare ne ""} {
        lappend candidates [list 1e30 [get_full_name $cell]]
      }
    } elseif {$setup < $setup_margin || $spare ne ""} {
      lappend candidates [list $setup [get_full_name $cell]]
    }
  }
  set removed 0
  set spared 0
  set kept 0
  set other_kept 0
  set electrical_kept 0
  foreach candidate [lsort -real -index 0 $candidates] {
    set name [lindex $candidate 1]
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      continue
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set setup [get_property $output slack_max]
    set hold [get_property $output slack_min]
    # A cell on no hold path of this mode, such as one on a shift path under
    # the functional constraints, is judged by the other mode alone.
    set short [expr {$setup ne "INF" && $setup < $setup_margin}]
    if {$hold ne "INF"} {
      set delay 0.0
      foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
      }
      if {$hold < $delay + $hold_margin || (!$short && $hold < $delay + $hold_margin + $spare)} {
        incr kept
        continue
      }
    } elseif {$short || $spare eq ""} {
      incr kept
      continue
    }
    # A cell on no hold path of the other mode serves no check there.
    if {![dict exists $other $name]} {
      incr other_kept
      continue
    }
    set endpoint ""
    if {[dict get $other $name] ne "none"} {
      lassign [dict get $other $name] other_delay endpoint
      if {$other_delay > [dict get $budgets $endpoint]} {
        incr other_kept
        continue
      }
    }
    # The cell is taken out in the database: remove_buffers stops with
    # GRT-0703 while global routing is incremental. Its loads go to its
    # input net, which the incremental global route then routes again. A
    # cell that drives an output port stays.
    set inst [[ord::get_db_block] findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    if {[llength [$output_net getBTerms]]} {
      incr kept
      continue
    }
    if {![takeover_fits $inst]} {
      incr electrical_kept
      continue
    }
    if {$endpoint ne ""} {
      dict set budgets $endpoint [expr {[dict get $budgets $endpoint] - $other_delay}]
    }
    foreach sink [$output_net getITerms] {
      if {[$sink getInst] ne $inst} {
        $sink disconnect
        $sink connect $input_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    # Only the edit is timed again: the top holds about 2,000 candidates.
    sta::find_timing_cmd 0
    if {$short} {
      incr removed
    } else {
      incr spared
    }
  }
  puts "eco: $removed hold cells taken off paths short of setup and $spared with hold to spare,\
    $kept kept for this mode's hold, $other_kept for the other mode's, $electrical_kept for fanout or slew,\
    of [llength $candidates] candidates"
  return [expr {$removed + $spared}]
}
