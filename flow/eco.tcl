# POST-ROUTE ECO
# Reads 5_route.odb and writes 5_4_eco.odb, which the final report takes as
# its filled database. Timing comes from the parasitics extracted from the
# routed wires. At a top the clock trees are balanced first and routed
# again, then slew, capacitance, setup and hold are repaired. Only new and
# resized cells move, and only nets with a new, moved or resized cell on
# them are routed again globally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
set clock_balance::estimate 0
set block [ord::get_db_block]

# Sign-off extracts on its own, so setup keeps 0.1 ns and hold 0.05 ns in
# hand over this extraction.
set setup_margin 0.1
set hold_margin 0.05
# The top's partitions and registers are balanced to 0.55 ns of the 0.7 ns
# skew limit, which leaves room for the routing of the new strings.
set skew_target 0.55

define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  read_spef $spef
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
# routes again each net that has a changed cell on it.
proc route_changes {before} {
  set block [ord::get_db_block]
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
  set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$arguments
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$arguments
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

extract
summary "extracted, before the ECO"
remove_fillers

# CLOCK BALANCE AT A TOP
if {[$block getName] eq "vre_top"} {
  clock_balance::report_top "extracted"
  set before [snapshot]
  global_route -start_incremental
  clock_balance::balance_top $skew_target
  route_changes $before
  extract
  clock_balance::report_top "balanced, routed again and extracted"
  summary "clocks balanced"
}

# REPAIR
# At a top the clock trees are balanced once more on the extraction of the
# new routes, which moved the partition pins by up to 0.15 ns.
set before [snapshot]
global_route -start_incremental
if {[$block getName] eq "vre_top"} {
  clock_balance::balance_top $skew_target
}

# SLEW AND CAPACITANCE
# repair_design sees no wire on an extracted net (EST-0027), and a net that
# repair has touched loses its extracted wire. Ahead of repair, nets whose
# extracted slew or load comes within 20% of the limit, or whose fanout is
# over it, get buffers that take over their loads.
proc electrical_nets {} {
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
set_max_transition [expr {0.8 * 2.5074}] [current_design]
set_max_capacitance 0.24 [current_design]
set electrical [electrical_nets]
set block_db [ord::get_db_block]
set buffered 0
set resized 0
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
    set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster sg13g2_buf_8] eco_buffer_$buffered]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block_db eco_net_$buffered]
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
        $db_net rename eco_input_$buffered
        $output rename [$port getName]
      }
    }
  }
}
puts "eco: $resized drivers sized up and $buffered buffers on the [dict size $electrical] nets near the slew\
  or capacitance limit or over the fanout limit"
set_max_transition 2.5074 [current_design]
set_max_capacitance 10 [current_design]

set margins {}
if {[env_var_exists_and_non_empty SLEW_MARGIN]} {
  lappend margins -slew_margin $::env(SLEW_MARGIN)
}
if {[env_var_exists_and_non_empty CAP_MARGIN]} {
  lappend margins -cap_margin $::env(CAP_MARGIN)
}
repair_design {*}$margins
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
summary "repaired, on the extracted wires of the old routes"
route_changes $before
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

# Extraction drops the router's patches from the database, so the database
# is written ahead of it.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
extract
if {[$block getName] eq "vre_top"} {
  clock_balance::report_top "final"
}
summary "routed again and extracted"
