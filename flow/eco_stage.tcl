# ECO STAGE PROCEDURES
# Shared by the functional ECO (flow/functional_eco.tcl) and its repair on
# the routes (flow/eco_repair.tcl). They work on the globals block, dbu,
# targets, touched and new_insts of those scripts.

proc touch {net} {
  if {$net != "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc place_new {insts} {
  set total 0.0
  set worst 0.0
  set order {}
  foreach inst $insts {
    lappend order [list $inst [[$inst getMaster] getWidth]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set inst [lindex $entry 0]
    if {[dict exists $::targets [$inst getName]]} {
      lassign [dict get $::targets [$inst getName]] x y
    } else {
      lassign [$inst getLocation] x y
    }
    set cost [eco_place::place $inst $x $y]
    set total [expr {$total + $cost}]
    set worst [expr {max($worst, $cost)}]
  }
  puts [format "eco: %d cells placed, %.1f um from their targets on average, %.1f at most" [llength $insts] \
    [expr {$total / max(1, [llength $insts]) / $::dbu}] [expr {$worst / $::dbu}]]
}

proc known_cells {} {
  set known [dict create]
  foreach inst [$::block getInsts] {
    dict set known [$inst getName] [[$inst getMaster] getName]
  }
  return $known
}

proc new_cells_since {known} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc route_touched {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set nets {}
  set dropped 0
  dict for {name net} $::touched {
    if {[$net isSpecial]} {
      continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms < 2} {
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr dropped
      continue
    }
    lappend nets $name
  }
  puts "eco: [llength $nets] nets to route, $dropped nets left with one pin lose their wires"
  eco_route_nets $nets
  set ::touched [dict create]
  return $nets
}

# extract_parasitics drops the router's patches from the database it runs
# on, so the routes are extracted in a session of their own and this one
# reads the result, scaled for each corner as sign-off scales it.
proc extract_outside {} {
  set work $::env(OBJECTS_DIR)/eco_extract
  file mkdir $work
  orfs_write_db $work/routed.odb
  set script [open $work/extract.tcl w]
  puts $script "read_db $work/routed.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $work/routed.spef"
  close $script
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $work/extract.tcl \
    > $::env(LOG_DIR)/5_9_eco_extract.log 2>@1
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $work/routed_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $work/routed.spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
      error "eco: no capacitance unit to scale in $work/routed.spef"
    }
    read_spef -corner $corner $scaled
  }
  file delete -force $work/routed.odb
  sta::find_timing_cmd 1
}

# CHANGED PATHS
# Worst setup and hold slack at the data pins of the changed registers,
# by register group, and on the paths from START's register to the core,
# for the ECO's record before and after.
proc changed_path_report {registers path title} {
  set groups [dict create]
  foreach name $registers {
    set plain [string map {\\ {}} $name]
    regsub -all {\[\d+\]} $plain {[*]} group
    dict lappend groups $group $plain
  }
  set out [open $path w]
  puts $out "# $title"
  puts $out [format "%-40s %10s %10s" group setup hold]
  dict for {group names} $groups {
    set setup 1e30
    set hold 1e30
    foreach name $names {
      set pin [get_pins -quiet $name/D]
      if {$pin eq ""} {
        error "eco: no data pin on $name"
      }
      foreach {side variable} {max setup min hold} {
        foreach timing_path [find_timing_paths -to $pin -path_delay $side -group_path_count 1] {
          set slack [get_property $timing_path slack]
          if {$slack < [set $variable]} {
            set $variable $slack
          }
        }
      }
    }
    puts $out [format "%-40s %10.3f %10.3f" $group $setup $hold]
  }
  foreach side {max min} {
    set worst 1e30
    foreach timing_path [find_timing_paths -from [get_cells start_request_reg] -to [get_clocks core_clk] \
        -path_delay $side -group_path_count 1] {
      set worst [get_property $timing_path slack]
    }
    puts $out [format "%-40s %10s %10.3f" "start_request_reg to core_clk, $side" "" $worst]
  }
  close $out
}
