# CFG REGISTERS READ BY THE CORE: NO ASYNCHRONOUS CLEAR
# Review case DR-24 (Design review, Release 1.2 plan review): a cfg_clk
# register whose output a core_clk flop reads must change only at cfg_clk
# launches through its D input, so none of them may have an asynchronous
# clear or set that is live in functional mode. An RTL simulation without
# delays cannot show the hazard, so this check reads the final netlist.
#
# The registers come from a timing query on the functional constraints:
# every cfg_clk register with a path to an endpoint clocked by core_clk
# (the top's flops, its SRAMs and the partitions' input pins). Each such
# register's clear and preset pins, taken from the Liberty ff groups, must
# be driven, through buffers and inverters only, by a tie cell at the pin's
# inactive level. Any other driver (the reset tree, a scan mux, a port)
# fails, since it can assert the pin.
#
# Environment: CLEAR_NETLIST (the top's netlist), CLEAR_TOP, CLEAR_LIBS (the
# partition's view and any other macro view), CLEAR_SDC (the functional
# constraints), CLEAR_LIST (where the register list is written).

source [file join [file dirname [info script]] check_common.tcl]

set sdc [need_file [need_env CLEAR_SDC]]
set list_path [need_env CLEAR_LIST]
# The partition's view comes first, so that linking binds its instances.
foreach liberty [need_env CLEAR_LIBS] {
  read_liberty [need_file $liberty]
}
set design [load_design CLEAR slow]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# LIBERTY CLEAR AND PRESET PINS
# cell -> list of {pin active_level}
proc async_pins_of_liberty {path} {
  set channel [open [need_file $path]]
  set pins [dict create]
  set cell ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
      continue
    }
    if {$cell ne "" && [regexp {^\s*(clear|preset)\s*:\s*"([^"]+)"} $line -> kind expression]} {
      set expression [string trim $expression]
      # Negation is written !PIN or PIN' (the kit's style).
      if {[regexp {^!\s*\(?\s*([A-Za-z0-9_]+)\s*\)?$} $expression -> pin]
          || [regexp {^\(?\s*([A-Za-z0-9_]+)\s*\)?\s*'$} $expression -> pin]} {
        dict lappend pins $cell [list $pin 0]
      } elseif {[regexp {^([A-Za-z0-9_]+)$} $expression -> pin]} {
        dict lappend pins $cell [list $pin 1]
      } else {
        close $channel
        error "cannot read the $kind expression '$expression' of $cell in $path"
      }
    }
  }
  close $channel
  # A scan flop's test_cell repeats its ff group.
  dict for {cell entries} $pins {
    dict set pins $cell [lsort -unique $entries]
  }
  return $pins
}

set async_pins [dict create]
foreach liberty [liberty_files slow] {
  set async_pins [dict merge $async_pins [async_pins_of_liberty $liberty]]
}
if {[dict size $async_pins] == 0} {
  error "no clear or preset pin found in the Liberty files"
}

# DRIVER TRACE
# Returns {constant value} for a tie cell reached through buffers and
# inverters, or {driver description} for anything else.
set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set inverter_masters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
proc trace_level {pin} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return [list driver "no net on [get_full_name $pin]"]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      set ports [get_ports -quiet -of_objects $net]
      if {$ports ne ""} {
        return [list driver "port [get_full_name [lindex $ports 0]]"]
      }
      return [list driver "[llength $drivers] drivers on net [get_full_name $net]"]
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_tiehi"} {
      return [list constant [expr {1 ^ $inverted}]]
    }
    if {$master eq "sg13g2_tielo"} {
      return [list constant [expr {0 ^ $inverted}]]
    }
    if {[lsearch -exact $::buffer_masters $master] >= 0} {
      set pin [get_pins [get_full_name $cell]/A]
    } elseif {[lsearch -exact $::inverter_masters $master] >= 0} {
      set pin [get_pins [get_full_name $cell]/A]
      set inverted [expr {!$inverted}]
    } else {
      return [list driver "[get_full_name $driver] ($master)"]
    }
  }
  return [list driver "a chain of over 64 buffers"]
}

# REGISTERS READ BY THE CORE
set core_clock [get_clocks -quiet core_clk]
set cfg_clock [get_clocks -quiet cfg_clk]
if {$core_clock eq "" || $cfg_clock eq ""} {
  error "the constraints define no core_clk or no cfg_clk"
}
set cfg_registers [all_registers -clock cfg_clk -edge_triggered -cells]
if {[llength $cfg_registers] == 0} {
  error "no register is clocked by cfg_clk"
}
set read [list]
foreach register $cfg_registers {
  set paths [find_timing_paths -from $register -to $core_clock -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    lappend read $register
  }
}
if {[llength $read] == 0} {
  error "no cfg_clk register has a path to a core_clk endpoint"
}

set channel [open $list_path w]
puts $channel "# cfg_clk registers with a path to a core_clk endpoint, and the level at each clear or preset pin"
set live 0
foreach register [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $read] {
  set name [get_full_name $register]
  set master [get_property $register ref_name]
  if {![dict exists $async_pins $master]} {
    puts $channel "$name $master no clear or preset pin"
    continue
  }
  set states {}
  foreach entry [dict get $async_pins $master] {
    lassign $entry pin_name active
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin eq ""} {
      set result [list driver "pin $pin_name not connected"]
    } else {
      set result [trace_level $pin]
    }
    lassign $result kind value
    if {$kind eq "constant" && $value != $active} {
      lappend states "$pin_name tied inactive"
    } else {
      incr live
      lappend states "$pin_name LIVE: $value"
      puts "INFO $name $pin_name driven by $value"
    }
  }
  puts $channel "$name $master [join $states {, }]"
}
close $channel

report_item cfg_registers_read_by_core 1 "[llength $read] of [llength $cfg_registers] cfg_clk registers, listed in $list_path"
report_item async_clear_free [expr {$live == 0}] "$live clear or preset pins of those registers can assert in functional mode"
if {$::check_failures > 0} {
  puts "CHECK FAIL: $::check_failures of $::check_items items"
  exit 1
}
puts "CHECK PASS: $::check_items items"
