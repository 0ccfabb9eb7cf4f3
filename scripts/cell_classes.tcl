source [file join [file dirname [info script]] check_common.tcl]

# A hold cell counts as recoverable when the hold slack through it, less its
# delay, stays above this margin in every mode and corner.
set hold_margin 0.1
set corners {slow fast}

proc value {counts key {default 0}} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : $default}]
}

# CLASSES
# The first rule that matches an instance gives its class. Masters decide for
# macros, fill, diodes, ties and flops; the rest go by the names that each
# tool gives its new cells. Synthesis names are yosys numbers (_1234_) or
# hierarchical RTL names.
set classes {
  logic      "logic (synthesis)"
  scan       "scan flops"
  flop       "other flops"
  clock      "clock tree"
  setup      "setup repair"
  electrical "electrical repair"
  hold       "hold delay cells and buffers"
  port       "port buffers"
  antenna    "antenna diodes"
  tie        "tie cells"
  eco        "functional ECO logic"
  unknown    "unclassified"
}
set apart {
  macro    "macros"
  physical "physical only (fill, decap, tap)"
}

set name_rules {
  {clock      ^clkbuf_         "clock tree buffers (CTS)"}
  {clock      ^clkload         "dummy clock loads (CTS)"}
  {clock      ^delaybuf_       "clock delay buffers (CTS)"}
  {clock      ^clkbal_         "clock balance buffers (flow)"}
  {hold       ^hold[0-9]       "hold repair"}
  {setup      ^rebuffer[0-9]   "rebuffering"}
  {setup      ^split[0-9]      "load splitting"}
  {setup      ^clone           "gate cloning"}
  {electrical ^place[0-9]      "repair in timing-driven placement"}
  {electrical ^wire[0-9]       "long wires"}
  {electrical ^fanout[0-9]     "fanout"}
  {electrical ^load_slew[0-9]  "load slew"}
  {electrical ^max_cap[0-9]    "capacitance"}
  {electrical ^eco_buffer_     "ECO and closure mending"}
  {port       ^input[0-9]      "input ports"}
  {port       ^output[0-9]     "output ports"}
  {port       ^eco_port_buffer_ "inputs held by case analysis"}
  {port       ^scan_in_buffer_  "scan inputs"}
  {port       ^scan_out_buffer_ "scan outputs"}
  {eco        ^eco_cfg_clear_[0-9] "clear gates (functional ECO)"}
  {eco        ^eco_cfg_port_[0-9]  "cone port buffers (functional ECO)"}
  {eco        ^eco_cfg[0-9]        "cone gates (functional ECO)"}
}

proc classify {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  set name [$inst getName]
  if {$type eq "BLOCK"} {
    return [list macro $master_name]
  }
  if {$type eq "CORE_SPACER" || [string match ENDCAP* $type] || $type eq "CORE_WELLTAP"
      || [regexp {^sg13g2_(fill|decap)_} $master_name]} {
    return [list physical [regsub {_[0-9]+$} $master_name {}]]
  }
  if {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $master_name]} {
    return [list antenna [expr {[string match partition_diode_* $name] ? "partition pins (flow)" : "antenna repair"}]]
  }
  if {[regexp {^sg13g2_tie(hi|lo)} $master_name]} {
    return [list tie $master_name]
  }
  if {[regexp {^sg13g2_sdf} $master_name]} {
    return [list scan $master_name]
  }
  if {[regexp {^sg13g2_(df|dl[hl])} $master_name]} {
    return [list flop $master_name]
  }
  foreach rule $::name_rules {
    lassign $rule class pattern source
    if {[regexp $pattern $name]} {
      return [list $class $source]
    }
  }
  if {[regexp {^_[0-9]+_$} $name] || [string first . $name] >= 0} {
    return [list logic synthesis]
  }
  # A buffer or inverter of unknown origin on a clock net belongs to a tree.
  if {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] eq "CLOCK"} {
        return [list clock "other buffers on clock nets"]
      }
    }
  }
  return [list unknown $name]
}

proc count_classes {path} {
  read_db $path
  set block [ord::get_db_block]
  if {$block == "NULL"} {
    error "$path holds no block"
  }
  set area_unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
  set counts [dict create]
  set total 0
  set listing ""
  if {[info exists ::env(CLASSES_INSTANCES)]} {
    set listing [open $::env(CLASSES_INSTANCES) w]
  }
  foreach inst [$block getInsts] {
    incr total
    lassign [classify $inst] class source
    if {$listing ne ""} {
      puts $listing "[$inst getName] $class"
    }
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
    dict incr counts $class,cells
    dict set counts $class,area [expr {[value $counts $class,area 0.0] + $area}]
    if {$class eq "unknown"} {
      dict lappend counts unknown,names $source
    } else {
      dict incr counts $class,source,$source
    }
  }
  if {$listing ne ""} {
    close $listing
  }
  return [list [$block getName] $total $counts]
}

# HOLD CELLS
# Each mode is timed in a session of its own, since its constraints measure
# the port budgets on its own clocks. A session prints, for every hold cell
# and corner, the worst hold slack through the cell, its delay and the delay
# of all hold cells on that path. Taking the cell out would leave about the
# slack less its own delay, and taking out every hold cell on the path the
# slack less all of theirs. Both are estimates, since the driver's new load
# is not timed.
proc hold_session {} {
  define_corners {*}$::corners
  read_db [need_file [need_env CLASSES_ODB]]
  foreach corner $::corners {
    set libraries [liberty_files $corner]
    if {[info exists ::env(CLASSES_VIEWS)]} {
      lappend libraries [need_file [need_env CLASSES_VIEWS]_$corner.lib]
    }
    foreach library $libraries {
      read_liberty -corner $corner $library
    }
  }
  read_spef [need_file [need_env CLASSES_SPEF]]
  set ::clock_tree_built 1
  read_sdc [need_file [need_env CLASSES_HOLD_SDC]]
  set_propagated_clock [all_clocks]

  # Time the whole design before the first search through a cell. The top's
  # scan session without it had not finished its first cell after 13 minutes.
  report_worst_slack -min -digits 3

  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    foreach corner $::corners {
      set ends [find_timing_paths -through $output -path_delay min -corner $corner]
      if {![llength $ends]} {
        puts "HOLD $name $corner none"
        continue
      }
      set end [lindex $ends 0]
      set delays [dict create]
      set input_arrival ""
      foreach point [get_property $end points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[0-9]+)/X$} $pin -> owner] && $input_arrival ne ""} {
          dict set delays $owner [expr {$arrival - $input_arrival}]
        }
        set input_arrival [expr {[regexp {^hold[0-9]+/A$} $pin] ? $arrival : ""}]
      }
      if {![dict exists $delays $name]} {
        error "the worst hold path through $name at $corner does not pass the cell"
      }
      set start [get_full_name [get_property $end startpoint]]
      puts [format "HOLD %s %s %.4f %.4f %.4f %s" $name $corner [get_property $end slack] \
        [dict get $delays $name] [tcl::mathop::+ {*}[dict values $delays]] $start]
    }
  }
}

# A path's start is grouped by its unit or macro, or by its port without
# the bit index.
proc start_group {start} {
  set instance [regsub {/[^/]+$} $start {}]
  if {$instance eq $start} {
    return "port [regsub {\[[0-9]+\]$} $start {}]"
  }
  if {[regexp {^([^.]+)\.} $instance -> unit]} {
    return [regsub -all {\[[0-9]+\]} $unit {}]
  }
  if {[string match *_reg $instance]} {
    return "registers outside the units"
  }
  if {[regexp {^_[0-9]+_$} $instance]} {
    return "other cells"
  }
  return $instance
}

proc hold_estimate {block_name hold_cells} {
  set modes {}
  set worst [dict create]
  foreach entry [need_env CLASSES_SDC] {
    if {![regexp {^([^=]+)=(.+)$} $entry -> mode path]} {
      error "CLASSES_SDC entry '$entry' is not MODE=FILE"
    }
    lappend modes $mode
    set ::env(CLASSES_HOLD_SDC) [need_file $path]
    set ::env(CLASSES_HOLD_MODE) $mode
    set log [exec openroad -no_init -no_splash -threads 1 -exit [info script] 2>@1]
    unset ::env(CLASSES_HOLD_MODE)
    set timed 0
    foreach line [split $log \n] {
      if {![regexp {^HOLD (\S+) (\S+) (.*)$} $line -> name corner figures]} {
        continue
      }
      incr timed
      dict set worst $name seen 1
      if {$figures eq "none"} {
        continue
      }
      lassign $figures slack own total start
      set alone [expr {$slack - $own}]
      set whole [expr {$slack - $total}]
      if {![dict exists $worst $name alone] || $alone < [dict get $worst $name alone]} {
        dict set worst $name alone $alone
        dict set worst $name own $own
        dict set worst $name start $start
      }
      if {![dict exists $worst $name whole] || $whole < [dict get $worst $name whole]} {
        dict set worst $name whole $whole
      }
    }
    if {!$timed} {
      error "the $mode session timed no hold cell:\n[join [lrange [split $log \n] end-9 end] \n]"
    }
  }
  if {[dict size $worst] != $hold_cells} {
    error "[dict size $worst] hold cells timed, $hold_cells counted"
  }

  set untimed 0
  set alone 0
  set whole 0
  set recovered 0.0
  set groups [dict create]
  dict for {name figures} $worst {
    if {![dict exists $figures alone]} {
      incr untimed
      continue
    }
    if {[dict get $figures alone] > $::hold_margin} {
      incr alone
      set recovered [expr {$recovered + [dict get $figures own]}]
      dict incr groups [start_group [dict get $figures start]]
    }
    if {[dict get $figures whole] > $::hold_margin} {
      incr whole
    }
  }

  set lines [list "" "hold cells of $block_name, estimate on the worst hold path through each cell in\
    [join $modes { and }] at the [join $::corners { and }] corners, margin $::hold_margin ns"]
  lappend lines [format "%-64s %7d" "hold cells" [dict size $worst]]
  lappend lines [format "%-64s %7d" "no hold path through the cell in any mode" $untimed]
  lappend lines [format "%-64s %7d" "slack less the cell's delay above the margin" $alone]
  lappend lines [format "%-64s %7d" "slack less every hold cell's delay on the path above the margin" $whole]
  lappend lines [format "%-64s %7.1f" "delay of the cells above the margin, sum (ns)" $recovered]
  lappend lines "" "cells above the margin by the start of their worst path"
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    lappend lines [format "  %-62s %7d" $group $count]
  }
  return $lines
}

# TABLE
proc table {block_name path total counts} {
  set lines [list "cell classes of $block_name, [file tail $path]" ""]
  lappend lines [format "%-34s %8s %12s %7s" class cells "area (um2)" share]
  set placed 0
  set placed_area 0.0
  foreach {class label} $::classes {
    incr placed [value $counts $class,cells]
    set placed_area [expr {$placed_area + [value $counts $class,area 0.0]}]
  }
  foreach {class label} $::classes {
    set cells [value $counts $class,cells]
    lappend lines [format "%-34s %8d %12.0f %6.1f%%" $label $cells [value $counts $class,area 0.0] \
      [expr {$placed ? 100.0 * $cells / $placed : 0.0}]]
  }
  lappend lines [format "%-34s %8d %12.0f %6.1f%%" "placed cells" $placed $placed_area 100.0]
  set listed $placed
  foreach {class label} $::apart {
    set cells [value $counts $class,cells]
    incr listed $cells
    lappend lines [format "%-34s %8d %12.0f  (not placed cells)" $label $cells [value $counts $class,area 0.0]]
  }
  lappend lines [format "%-34s %8d" "instances in the database" $total]

  lappend lines "" "by source or master"
  foreach {class label} [concat $::classes $::apart] {
    if {$class in {logic unknown}} {
      continue
    }
    foreach key [lsort [dict keys $counts $class,source,*]] {
      lappend lines [format "  %-34s %-38s %7d" $label [lindex [split $key ,] 2] [dict get $counts $key]]
    }
  }
  if {[dict exists $counts unknown,names]} {
    set names [dict get $counts unknown,names]
    lappend lines "" "unclassified, first of [llength $names]: [lrange $names 0 19]"
  }
  return [list $lines [expr {$listed == $total}] $listed]
}

# RUN
if {[info exists ::env(CLASSES_HOLD_MODE)]} {
  hold_session
  exit
}
if {[catch {
  set path [need_file [need_env CLASSES_ODB]]
  lassign [count_classes $path] block_name total counts
  lassign [table $block_name $path $total $counts] lines balanced listed
  if {[info exists ::env(CLASSES_SDC)]} {
    lappend lines {*}[hold_estimate $block_name [value $counts hold,cells]]
  }
} message]} {
  puts "FAIL cell_classes: $message"
  exit 1
}

set text [join $lines \n]
puts $text
if {[info exists ::env(CLASSES_TABLE)]} {
  set channel [open $::env(CLASSES_TABLE) w]
  puts $channel $text
  close $channel
}
if {!$balanced} {
  puts "FAIL cell_classes: the classes hold $listed instances, the database $total"
  exit 1
}
puts "PASS cell_classes: [value $counts unknown,cells] of $total instances unclassified"
