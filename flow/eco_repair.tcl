# REPAIR OF THE FUNCTIONAL ECO ON ITS ROUTES
# Reads the ECO's routed 5_9_eco.odb and writes 6_1_fill.odb of the eco
# variant. Setup and hold are repaired on the extracted routes with every
# base cell held, so only the ECO's cells are sized and only new buffers
# are added, and the nets of what the repair changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco.odb 5_9_eco.sdc
set_propagated_clock [all_clocks]
source flow/eco_procs.tcl
source flow/eco_place.tcl
source flow/eco_route.tcl
source flow/eco_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set work $::env(RESULTS_DIR)
set fill_masters $::env(FILL_CELLS)
set touched [dict create]
set targets [dict create]

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc read_list {path} {
  set stream [open $path]
  set items [split [string trim [read $stream]] \n]
  close $stream
  return $items
}

set is_new [dict create]
set new_insts {}
foreach name [read_list $work/eco_cells.txt] {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "eco: the new cell $name is gone"
  }
  dict set is_new $name 1
  lappend new_insts $inst
}
set route_nets [read_list $work/eco_routed_nets.txt]

set xs {}
set ys {}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set margin [expr {150 * $dbu}]
set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

# SETUP
# repair_timing -setup crashed on this database with the base cells held,
# so each new cell on a path under the margin is sized up one step instead.
proc upsize_new_cells {margin} {
  set db [ord::get_db]
  set sized {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $::is_new [$inst getName]] || [lsearch -exact $sized $inst] >= 0} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
        continue
      }
      foreach larger {2 4 8} {
        if {$larger > $size && [$db findMaster ${family}_$larger] != "NULL"} {
          $inst swapMaster [$db findMaster ${family}_$larger]
          lappend sized $inst
          break
        }
      }
    }
  }
  return $sized
}

# REPAIR
set setup_margin 0.1
set hold_margin 0.05
for {set round 1} {$round <= 3} {incr round} {
  extract_outside
  summary "functional ECO, extracted, repair round $round"
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup >= 0.0 && $hold >= 0.02} {
    break
  }
  if {$round == 3} {
    puts "eco: timing still missed after two repair rounds"
    break
  }
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded -digits 3
  report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3
  set known [known_cells]
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]
        && [lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} {
      $inst setDoNotTouch 1
    }
  }
  set sized {}
  if {$setup < 0.0} {
    set sized [upsize_new_cells $setup_margin]
    puts "eco: [llength $sized] new cells sized up"
  }
  if {$hold < 0.02} {
    repair_timing -hold -hold_margin $hold_margin
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $known $name]} {
      lappend changed $inst
      lappend new_insts $inst
      dict set is_new $name 1
    } elseif {[dict get $known $name] ne [[$inst getMaster] getName]} {
      if {![dict exists $is_new $name]} {
        error "eco: the repair resized the base cell $name"
      }
      lappend changed $inst
    }
  }
  puts "eco: repair round $round added or resized [llength $changed] cells"
  if {[llength $changed] == 0} {
    break
  }
  eco_place::index $fill_masters $box
  place_new $changed
  filler_placement -prefix ECO_FILLER_ $fill_masters
  global_connect
  check_placement -verbose
  lappend route_nets {*}[route_touched $changed]
}

# ANTENNAS
# The touched nets are new wires on the base's gates, and sign-off's
# antenna check found four of them over the cumulative limit in trial E1
# (cfg_reset_n, which now reaches the clear synchronizer, and three nets of
# the clear tree). A diode goes beside each gate pin that check_antennas
# names, in a free site, and the net is routed again.
proc antenna_pins {report} {
  set pins {}
  set stream [open $report]
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set pin [list $inst_name $pin_name]
    } elseif {[regexp {^Net:} $line]} {
      set pin ""
    } elseif {$pin ne "" && [string match "*(VIOLATED)*" $line]} {
      lappend pins $pin
      set pin ""
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# The stricter antenna deck of the post-layout checks counts a little more
# metal than check_antennas: in trial E4 it marked a copied gate's input at
# a cumulative ratio of 200.1 where check_antennas read 199.58. As the
# flow's own antenna step does, every gate pin of a touched net within 10%
# of its cumulative limit gets a diode too.
set antenna_margin 0.1
proc antenna_pins_near_limit {nets margin} {
  set pins {}
  set report $::env(OBJECTS_DIR)/eco_antenna_net.rpt
  foreach name $nets {
    set ::antenna_net $name
    set ::antenna_report $report
    with_output_to_variable ::antenna_text {
      check_antennas -verbose -net $::antenna_net -report_file $::antenna_report
    }
    set stream [open $report]
    set pin ""
    set cumulative ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
        set pin [list $inst_name $pin_name]
      } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative]} {
        continue
      } elseif {$pin ne "" && $cumulative ne ""
                && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
        if {$required > 0 && $cumulative > (1.0 - $margin) * $required} {
          lappend pins $pin
        }
        set cumulative ""
      }
    }
    close $stream
  }
  return [lsort -unique $pins]
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_serial 0
for {set round 1} {$round <= 3} {incr round} {
  set report $::env(REPORTS_DIR)/5_9_eco_antennas_$round.log
  check_antennas -report_file $report
  set pins [lsort -unique [concat [antenna_pins $report] [antenna_pins_near_limit $route_nets $antenna_margin]]]
  puts "eco: antenna round $round, [llength $pins] gate pins over or within [expr {round($antenna_margin * 100)}]% of the limit"
  if {[llength $pins] == 0} {
    break
  }
  if {$round == 3} {
    error "eco: antenna violations left after two rounds of diodes"
  }
  set diodes {}
  foreach entry $pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set diode [odb::dbInst_create $block $diode_master "eco_cfg_diode_[incr diode_serial]"]
    [$diode findITerm A] connect [$iterm getNet]
    dict set targets [$diode getName] [pin_location $iterm]
    dict set is_new [$diode getName] 1
    lappend diodes $diode
    lappend new_insts $diode
  }
  eco_place::index $fill_masters $box
  place_new $diodes
  filler_placement -prefix ECO_FILLER_ $fill_masters
  global_connect
  lappend route_nets {*}[route_touched $diodes]
}
set route_nets [lsort -unique $route_nets]

# RECORDS
# Every instance that the base lacks is the ECO's, and the base may lose
# fillers alone.
set base_cells [dict create]
foreach line [read_list $work/eco_base_cells.txt] {
  set space [string last " " $line]
  dict set base_cells [string range $line 0 [expr {$space - 1}]] [string range $line [expr {$space + 1}] end]
}
set added [dict create]
set added_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name]} {
    dict unset base_cells $name
  } elseif {![string match ECO_FILLER_* $name]} {
    dict incr added [[$inst getMaster] getName]
    incr added_count
  }
}
set lost {}
dict for {name master} $base_cells {
  if {[lsearch -exact $fill_masters $master] < 0} {
    lappend lost $name
  }
}
if {[llength $lost] > 0} {
  error "eco: base cells are gone: [lrange $lost 0 9]"
}
set out [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $out "cells added: $added_count"
dict for {master count} $added {
  puts $out "  $master $count"
}
puts $out "register pins changed: [read_list $work/eco_pins.txt]"
puts $out "base fillers removed: [dict size $base_cells]"
puts $out "nets routed: [llength $route_nets]"
foreach name $route_nets {
  puts $out "  $name"
}
close $out

set out [open $::env(REPORTS_DIR)/eco_removed_fillers.txt w]
foreach name [lsort [dict keys $base_cells]] {
  puts $out $name
}
close $out

# The frozen check's exceptions are the new registers, which join the
# cfg_clk tree. Sign-off counts no filler cell as a change (trial E1 listed
# the 773 removed fillers, and the check failed on names that matched
# nothing), so they are recorded in eco_removed_fillers.txt alone.
set out [open $work/frozen_except.toml w]
puts $out "# Written by flow/eco_repair.tcl: the ECO's new clock sinks"
puts $out "\[frozen\]"
set names {}
foreach name [read_list $work/eco_new_registers.txt] {
  lappend names "\"[string map {\\ {}} $name]\""
}
puts $out "except = \[[join $names {, }]\]"
close $out

orfs_write_db $work/6_1_fill.odb
file copy -force $work/5_9_eco.sdc $work/6_1_fill.sdc
if {$diode_serial > 0} {
  extract_outside
}
summary "functional ECO, final"
changed_path_report [read_list $work/eco_changed_registers.txt] $::env(REPORTS_DIR)/eco_paths_after.txt \
  "functional ECO, extracted"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
puts "eco: $added_count cells added, [dict size $base_cells] base fillers removed, [llength $route_nets] nets routed"
