set check_failures 0
set check_items 0

proc need_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc need_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc report_item {item ok detail} {
  incr ::check_items
  puts "[expr {$ok ? {PASS} : {FAIL}}] $item: $detail"
  if {!$ok} {
    incr ::check_failures
  }
}

# LIBRARIES
# Standard cells come from the platform, as in the flow, and the SRAMs from
# the kit.
set sram_macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner_views {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ {stdcell typ_1p20V_25C sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}

proc liberty_files {corner} {
  set views [dict get $::corner_views $corner]
  set files [list [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $views stdcell].lib]]
  foreach macro $::sram_macros {
    lappend files [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $views sram].lib]
  }
  return $files
}

proc lef_files {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set files [list [need_file $platform/lef/sg13g2_tech.lef] [need_file $platform/lef/sg13g2_stdcell.lef]]
  foreach macro $::sram_macros {
    lappend files [need_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef]
  }
  return $files
}

# CROSSINGS
# Reads the [[crossing]] tables of a sign-off configuration into a list of
# dicts with the keys scheme, from, to and reason. Any other line inside a
# table stops the run.
proc read_crossings {path} {
  set channel [open [need_file $path]]
  set crossings {}
  set current ""
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[string index $line 0] eq "\["} {
      if {$current ne ""} {
        lappend crossings $current
      }
      set current [expr {$line eq "\[\[crossing\]\]" ? [dict create scheme "" from {} to {} reason ""] : ""}]
      continue
    }
    if {$current eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*=\s*"([^"]*)"$} $line -> key value]} {
      dict set current $key $value
    } elseif {[regexp {^(\w+)\s*=\s*\[(.*)\]$} $line -> key items]} {
      dict set current $key [lmap item [regexp -all -inline {"[^"]*"} $items] {string trim $item {"}}]
    } else {
      close $channel
      error "$path:$number: cannot read '$line' in a crossing"
    }
  }
  if {$current ne ""} {
    lappend crossings $current
  }
  close $channel
  if {![llength $crossings]} {
    error "$path lists no crossing"
  }
  return $crossings
}

# PARTITION EXCEPTIONS
# The top's SDC sees each partition as a hardened block, so a flat run applies
# the partition's own functional exceptions on each copy: the cut arc of its
# clock mux and one core period, clock latency ignored and no hold check, on
# each crossing of its sign-off configuration.
proc registers_driving {pattern} {
  set cells {}
  foreach net [get_nets -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

proc cut_partition_mux {scope} {
  set_disable_timing -from A1 -to X [get_cells $scope/u_ch_clock_mux.u_cell]
}

proc partition_exceptions {scope crossings} {
  cut_partition_mux $scope
  set period [get_property [get_clocks core_clk] period]
  set count 0
  foreach crossing $crossings {
    switch [dict get $crossing scheme] {
      reset {
        # The top bounds these with -to on the partition pins, which a flat
        # netlist turns into hierarchical pins and so no endpoints.
        foreach port [dict get $crossing from] {
          set pin [get_pins $scope/$port]
          set_max_delay $period -ignore_clock_latency -through $pin
          set_false_path -hold -through $pin
          incr count
        }
      }
      synchroniser {
        foreach stage [dict get $crossing to] {
          set first [registers_driving $scope/$stage*]
          if {![llength $first]} {
            error "no first stage $scope/$stage"
          }
          set data [lmap cell $first {get_pins [get_full_name $cell]/D}]
          set launching [get_fanin -to $data -flat -startpoints_only -only_cells]
          set_max_delay $period -ignore_clock_latency -from $launching -to $first
          set_false_path -hold -from $launching -to $first
          incr count
        }
      }
      qualified {
        foreach source [dict get $crossing from] {
          set held [registers_driving $scope/$source*]
          if {![llength $held]} {
            error "no register drives $scope/$source"
          }
          set_max_delay $period -ignore_clock_latency -from $held -to [get_clocks core_clk]
          set_false_path -hold -from $held -to [get_clocks core_clk]
          incr count
        }
      }
    }
  }
  return $count
}

# In shift, the partition's own constraints cut the hold check into every
# synchronizer first stage, whose capture no chain uses (the partition's scan
# constraints, section SYNCHRONIZER STAGES). The top's copy of that line
# names top cells only, so a flat run sets it on each partition copy.
proc partition_scan_exceptions {scope} {
  set first [get_cells -quiet $scope/*sync_stage1_q*]
  if {![llength $first]} {
    error "no synchronizer first stage in $scope"
  }
  set_false_path -hold -to $first
  return [llength $first]
}

# DESIGN
# A level comes either as a database (PREFIX_ODB) or as netlists read flat
# (PREFIX_NETLIST with the top module in PREFIX_TOP). Returns the design name.
proc load_design {prefix corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  if {[info exists ::env(${prefix}_ODB)]} {
    read_db [need_file [need_env ${prefix}_ODB]]
    set design [[ord::get_db_block] getName]
  } elseif {[info commands read_lef] ne ""} {
    # OpenROAD links a netlist against LEF masters, plain OpenSTA does not.
    foreach lef [lef_files] {
      read_lef $lef
    }
  }
  foreach corner $corners {
    foreach liberty [liberty_files $corner] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $liberty
      } else {
        read_liberty $liberty
      }
    }
  }
  if {![info exists design]} {
    foreach netlist [need_env ${prefix}_NETLIST] {
      read_verilog [need_file $netlist]
    }
    set design [need_env ${prefix}_TOP]
    link_design $design
  }
  return $design
}

# PREFIX_SPEF lists the SPEF files, INSTANCE=FILE for a partition's copy read
# on its instance path. The word estimate instead takes the flow's wire model
# on a placed database, for trials before routing.
proc read_parasitics {prefix} {
  set entries [need_env ${prefix}_SPEF]
  if {$entries eq "estimate"} {
    source [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    estimate_parasitics -placement
    return "estimated from placement, not for sign-off"
  }
  foreach entry $entries {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
      read_spef -path $instance [need_file $path]
    } else {
      read_spef [need_file $entry]
    }
  }
  return "extracted ([llength $entries] SPEF files)"
}

# ARRIVALS
# The latest rising arrival of each clock at a pin, in ns, read from the
# timer's tags for the clock's rising edge.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return {}
  }
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> clock]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Drivers whose nets have loads but no parasitics. Dangling outputs and
# unused inputs carry no wire and are not counted.
proc unannotated_loaded_drivers {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set missing {}
  set sections 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
      incr sections
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set object [sta::get_port_pin_error port $name]
    } else {
      set object [get_pins -quiet $name]
    }
    if {$object eq ""} {
      error "cannot read '$line' in the parasitic annotation report"
    }
    foreach net [get_nets -quiet -of_objects $object] {
      if {$net eq "NULL"} {
        continue
      }
      set loads 0
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load]} {
          incr loads
        }
      }
      $pins finish
      if {$loads} {
        lappend missing $name
        break
      }
    }
  }
  if {$sections != 2} {
    error "the parasitic annotation report has $sections of its 2 sections"
  }
  return $missing
}

proc failure_count {} {
  return "$::check_failures of $::check_items items failed"
}
