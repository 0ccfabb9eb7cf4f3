source [file join [file dirname [info script]] check_common.tcl]

# A clock pin must reach one of these roots through buffers and inverters
# alone. Buffers and inverters are the cells whose Liberty function is their
# one input or its complement, which takes in the delay cells as well.
set clock_muxes {u_core_clock_mux.u_cell u_cfg_clock_mux.u_cell}
set partition_clocks {core_clk ch_rclk}
set sram_clocks {A_CLK}

set odb_path [need_file [need_env LEAF_ODB]]
read_db $odb_path
foreach liberty [liberty_files slow] {
  read_liberty $liberty
}
set block [ord::get_db_block]

proc short_name {inst} {
  return [string trim [regsub -all {\W+} [$inst getName] _] _]
}

proc repeater {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Walks from a clock pin back to its root. Returns {ok detail}.
proc walk {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return {0 "not connected"}
  }
  set depth 0
  set inverters 0
  set passed {}
  while {1} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list 1 "depth $depth, $inverters inverters, from port [$bterm getName]"]
        }
      }
      return [list 0 "net [$net getName] has no driver at depth $depth"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] in $::clock_muxes} {
      return [list 1 "depth $depth, $inverters inverters, from [$inst getName]/[[$driver getMTerm] getName]"]
    }
    if {$inst in $passed} {
      return [list 0 "loop through [$inst getName] ($master) at depth $depth"]
    }
    if {![repeater $inst]} {
      return [list 0 "[$inst getName] ($master) at depth $depth is neither a buffer nor an inverter"]
    }
    set input [input_iterm $inst]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return [list 0 "[$inst getName] ($master) at depth $depth has no connected input"]
    }
    lappend passed $inst
    if {[[sta::find_liberty_cell $master] is_inverter]} {
      incr inverters
    }
    incr depth
    set net [$input getNet]
  }
}

# ROOTS
foreach name $clock_muxes {
  set inst [$block findInst $name]
  report_item root_$name [expr {$inst != "NULL"}] [expr {$inst != "NULL" ? [[$inst getMaster] getName] : "missing"}]
}

# CLOCK PINS
# Every pin that the LEF marks as a clock on a partition or an SRAM is
# walked, and the pins listed above must be among them. The kit's BIST clock
# pins are tied off in this design, so a tie cell passes there and nowhere
# else.
set macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "vre_channel"} {
    lappend macros [list [$inst getName] partition $inst]
  } elseif {[string match RM_IHPSG13_* $master_name]} {
    lappend macros [list [$inst getName] sram $inst]
  }
}

set pins {}
set found {partition 0 sram 0}
foreach macro [lsort -index 0 $macros] {
  lassign $macro - kind inst
  set master [$inst getMaster]
  set required [expr {$kind eq "partition" ? $partition_clocks : $sram_clocks}]
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clocks [[$iterm getMTerm] getName]
      lappend pins $inst $iterm
      dict incr found $kind
    }
  }
  foreach pin $required {
    if {$pin ni $clocks} {
      report_item clock_leaf_[short_name $inst]_$pin 0 "[$master getName] has no clock pin $pin"
    }
  }
}
report_item partition_clock_pins [expr {[dict get $found partition] > 0}] "[dict get $found partition] found"
report_item sram_clock_pins [expr {[dict get $found sram] > 0}] "[dict get $found sram] found"

# WALKS TO THE ROOTS
foreach {inst iterm} $pins {
  set pin [[$iterm getMTerm] getName]
  set item clock_leaf_[short_name $inst]_$pin
  set driver [expr {[$iterm getNet] == "NULL" ? "NULL" : [net_driver [$iterm getNet]]}]
  if {[string match *_BIST_CLK $pin] && $driver != "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set tie [$driver getInst]
    report_item $item 1 "[$inst getName]/$pin tied off by [$tie getName] ([[$tie getMaster] getName])"
    continue
  }
  lassign [walk $iterm] ok detail
  report_item $item $ok "[$inst getName]/$pin: $detail"
}

if {$::check_failures} {
  puts "FAIL clock_leaves: [failure_count] in [file tail $odb_path]"
  exit 1
}
puts "PASS clock_leaves: every SRAM and partition clock pin of [file tail $odb_path] reaches its root through buffers and inverters"
