source [file join [file dirname [info script]] check_common.tcl]

set core_period_ns 7.1428
set spread_limit_ns 2.0
set bound_reasons {
  delay "one core period keeps the synchronized value at most three cycles of the receiving clock old, which the elastic buffer depth and the latency budget assume"
  spread "successive values leave their register at least one core period apart, so within 2.0 ns they arrive at least 5.1 ns apart and a sampling edge sees at most one changing bit"
}

# The buses sit in every copy of the partition. A top netlist read with its
# partitions' netlists is flat, so their names begin with the instance.
set scopes_by_design {
  vre_channel {""}
  vre_top     {u_ch0/ u_ch1/ u_ch2/ u_ch3/}
}
set corners {slow fast}

proc setting {name {default ""}} {
  set key GRAY_$name
  if {[info exists ::env($key)] && [string trim $::env($key)] ne ""} {
    return [string trim $::env($key)]
  }
  if {$default eq ""} {
    error "gray_bus_report: $key is not set"
  }
  return $default
}

# INPUTS
# Each Gray bus is a synchroniser crossing of the partition's sign-off
# configuration, named by the first stage of the vre_sync that takes it into
# the other clock.
set bus_reasons {}
set crossings [read_crossings [setting CROSSINGS signoff/vre_channel.toml]]
foreach crossing $crossings {
  if {[dict get $crossing scheme] eq "synchroniser" && [string match "Gray *" [dict get $crossing reason]]} {
    foreach stage [dict get $crossing to] {
      if {![regexp {^(.+)\.sync_stage1_q$} $stage -> synchronizer]} {
        error "gray_bus_report: $stage is not the first stage of a vre_sync"
      }
      dict set bus_reasons $synchronizer [dict get $crossing reason]
    }
  }
}
if {![dict size $bus_reasons]} {
  error "gray_bus_report: the crossings name no Gray bus"
}
set sdc [need_file [setting SDC]]
set report_path [setting REPORT]
set odb [setting ODB none]
if {$odb eq "none"} {
  set top [setting TOP]
  set netlists [setting NETLIST]
  foreach netlist $netlists {
    need_file $netlist
  }
} else {
  need_file $odb
}
# A routed database has one SPEF, extracted at one corner, which then serves
# both corners through GRAY_SPEF.
set spefs {}
foreach corner $corners {
  set entries [setting SPEF_[string toupper $corner] [setting SPEF none]]
  if {$entries eq "none"} {
    continue
  }
  foreach entry $entries {
    if {[regexp {^([^=]+)=(.+)$} $entry -> instance path]} {
      dict lappend spefs $corner [list $instance [need_file $path]]
    } else {
      dict lappend spefs $corner [list "" [need_file $entry]]
    }
  }
}
if {[dict size $spefs] != 0 && [dict size $spefs] != [llength $corners]} {
  error "gray_bus_report: give parasitics for every corner or for none"
}

# LIBRARIES
# A flat top is read in plain OpenSTA, which keeps the hierarchy that
# read_spef -path needs and takes no LEF.
if {$odb eq "none" && [info commands read_lef] ne ""} {
  foreach lef [lef_files] {
    read_lef $lef
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach liberty [liberty_files $corner] {
    read_liberty -corner $corner $liberty
  }
}

# DESIGN
if {$odb eq "none"} {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
  set design $top
} else {
  read_db $odb
  set design [[ord::get_db_block] getName]
}

# PARASITICS
if {[dict size $spefs]} {
  set files {}
  dict for {corner entries} $spefs {
    foreach entry $entries {
      lappend files [join [lsearch -all -inline -not $entry {}] =]
    }
  }
  set parasitics "from SPEF: [lsort -unique $files]"
  dict for {corner entries} $spefs {
    foreach entry $entries {
      lassign $entry instance path
      if {$instance eq ""} {
        read_spef -corner $corner $path
      } else {
        read_spef -corner $corner -path $instance $path
      }
    }
  }
} elseif {$odb ne "none"} {
  # A placed database without SPEF gets the flow's wire model, so its figures
  # are estimates until a run on extracted parasitics.
  set parasitics "estimated from placement"
  source [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  estimate_parasitics -placement
} else {
  set parasitics "none"
}

# CONSTRAINTS
set clocks [setting CLOCKS [expr {$parasitics eq "none" ? "ideal" : "propagated"}]]
if {$clocks ni {ideal propagated}} {
  error "gray_bus_report: GRAY_CLOCKS must be ideal or propagated"
}
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$design eq "vre_top"} {
  foreach scope [dict get $scopes_by_design $design] {
    partition_exceptions [string trimright $scope /] $crossings
  }
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
report_checks -path_delay max -group_path_count 1 > /dev/null

# BUS DISCOVERY
proc net_driver {net} {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    error "gray_bus_report: net [get_full_name $net] has [llength $drivers] cell drivers"
  }
  return [lindex $drivers 0]
}

proc instance_pin {instance name} {
  set pin [get_pins -quiet [get_full_name $instance]/$name]
  if {$pin eq ""} {
    error "gray_bus_report: [get_full_name $instance] has no pin $name"
  }
  return $pin
}

# Only buffers and inverters may stand between the Gray register and the first
# stage. Logic there could glitch and break the one-bit-change rule.
proc source_register {data_pin registers} {
  set pin $data_pin
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "gray_bus_report: [get_full_name $pin] is not connected"
    }
    set instance [get_cells -of_objects [net_driver $net]]
    if {[dict exists $registers [get_full_name $instance]]} {
      return $instance
    }
    set cell [get_property $instance liberty_cell]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      error "gray_bus_report: [get_full_name $data_pin] is fed through [get_full_name $instance] ([get_property $instance ref_name]), not straight from a register"
    }
    set pin [get_pins -of_objects $instance -filter "direction == input"]
  }
}

set registers {}
foreach register [all_registers -edge_triggered] {
  dict set registers [get_full_name $register] 1
}

if {![dict exists $scopes_by_design $design]} {
  error "gray_bus_report: no Gray buses are known for $design"
}
set scopes [dict get $scopes_by_design $design]

set buses {}
foreach scope $scopes {
  foreach synchronizer [dict keys $bus_reasons] {
    set name $scope$synchronizer
    set stage_nets [get_nets -quiet "$name.sync_stage1_q*"]
    if {![llength $stage_nets]} {
      error "gray_bus_report: no first stage $name.sync_stage1_q"
    }
    set bits {}
    foreach net $stage_nets {
      set stage [get_cells -of_objects [net_driver $net]]
      if {![dict exists $registers [get_full_name $stage]]} {
        error "gray_bus_report: [get_full_name $net] is not driven by a register"
      }
      set source [source_register [instance_pin $stage D] $registers]
      lappend bits [list [instance_pin $stage D] [instance_pin $stage CLK] [instance_pin $source CLK]]
    }
    if {[llength $bits] < 2} {
      error "gray_bus_report: $name has [llength $bits] bit, so it is no bus"
    }
    dict set buses $name [list $synchronizer $bits]
  }
}

# ARRIVALS
# Reads the arrivals that the timer keeps at a pin, one per corner, clock and
# clock edge: the latest for max, the earliest for min.
proc arrivals {pin side clock_tags} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^])} $tag -> corner clock clock_edge]} {
        continue
      }
      if {[string match "*(clock *" $tag] != $clock_tags} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      set key [list $corner $clock $clock_edge]
      if {[dict exists $found $key]} {
        set time [tcl::mathfunc::$side $time [dict get $found $key]]
      }
      dict set found $key $time
    }
    $paths finish
  }
  return $found
}

proc clock_arrival {pin side corner} {
  set times {}
  dict for {key time} [arrivals $pin $side 1] {
    lassign $key tag_corner clock clock_edge
    if {$tag_corner ne $corner || $clock_edge ne "^"} {
      continue
    }
    # An ideal clock reaches its registers at the edge, whatever the network
    # before the tree would add.
    if {![[sta::find_clock $clock] is_propagated]} {
      set time 0.0
    }
    dict set times $clock $time
  }
  if {[dict size $times] != 1} {
    error "gray_bus_report: [get_full_name $pin] has [dict size $times] rising clocks at $corner"
  }
  return [list {*}[dict keys $times] [dict values $times]]
}

proc data_arrival {pin side corner clock} {
  set key [list $corner $clock ^]
  set found [arrivals $pin $side 0]
  if {![dict exists $found $key]} {
    error "gray_bus_report: no $side arrival from $clock at [get_full_name $pin] at $corner"
  }
  return [dict get $found $key]
}

# MEASUREMENT
# The delay runs from the launching clock pin to the first stage, so clock
# latency is left out as in the bound of the constraints. Each arrival is then
# taken against its first-stage register's own clock, so skew at both ends
# counts in the spread. Bits are compared at the same derate, latest against
# latest and earliest against earliest, and the wider of the two is the spread.
set rows {}
set items {}
set misses 0
dict for {name bus} $buses {
  lassign $bus synchronizer bits
  foreach corner $corners {
    set delay -1e9
    set late_times {}
    set early_times {}
    set launch_clocks {}
    set capture_clocks {}
    foreach bit $bits {
      lassign $bit data capture launch
      lassign [clock_arrival $launch max $corner] launch_clock launch_late
      lassign [clock_arrival $capture min $corner] capture_clock capture_early
      lassign [clock_arrival $capture max $corner] capture_clock capture_late
      dict set launch_clocks $launch_clock 1
      dict set capture_clocks $capture_clock 1
      set late [data_arrival $data max $corner $launch_clock]
      set early [data_arrival $data min $corner $launch_clock]
      set delay [expr {max($delay, $late - $launch_late)}]
      lappend late_times [expr {$late - $capture_late}]
      lappend early_times [expr {$early - $capture_early}]
    }
    if {[dict size $launch_clocks] != 1 || [dict size $capture_clocks] != 1
        || [dict keys $launch_clocks] eq [dict keys $capture_clocks]} {
      error "gray_bus_report: $name runs from [dict keys $launch_clocks] to [dict keys $capture_clocks], not between two clocks"
    }
    set late_spread [expr {[tcl::mathfunc::max {*}$late_times] - [tcl::mathfunc::min {*}$late_times]}]
    set early_spread [expr {[tcl::mathfunc::max {*}$early_times] - [tcl::mathfunc::min {*}$early_times]}]
    set spread [expr {max($late_spread, $early_spread)}]
    set delay_met [expr {$delay <= $core_period_ns}]
    set spread_met [expr {$spread <= $spread_limit_ns}]
    if {!$delay_met || !$spread_met} {
      incr misses
    }
    lappend rows [list $name $corner [llength $bits] [dict keys $launch_clocks] [dict keys $capture_clocks] \
      [format %.3f $delay] [format %.3f $spread] [expr {$delay_met && $spread_met ? "met" : "MISSED"}]]
    lappend items [list $name.$corner.delay $delay_met \
      [format "%.3f ns from %s to %s, bound %s ns" $delay [dict keys $launch_clocks] [dict keys $capture_clocks] $core_period_ns]]
    lappend items [list $name.$corner.spread $spread_met \
      [format "%.3f ns over %d bits, bound %s ns" $spread [llength $bits] $spread_limit_ns]]
  }
}

# REPORT
set format "%-60s %-6s %4s %-9s %-9s %8s %9s %7s"
set lines {}
lappend lines "design: $design"
lappend lines "parasitics: $parasitics"
lappend lines "clocks: $clocks"
foreach {bound reason} $bound_reasons {
  lappend lines "bound $bound: [expr {$bound eq {delay} ? $core_period_ns : $spread_limit_ns}] ns, since $reason"
}
dict for {synchronizer reason} $bus_reasons {
  lappend lines "bus $synchronizer: $reason"
}
lappend lines ""
lappend lines [format $format bus corner bits from to delay_ns spread_ns result]
foreach row $rows {
  lappend lines [format $format {*}$row]
}
lappend lines ""
foreach item $items {
  lassign $item name met detail
  lappend lines "[expr {$met ? {PASS} : {FAIL}}] $name: $detail"
}
if {$misses} {
  lappend lines "GRAY BUS FAIL: $misses of [llength $rows] bus corners missed"
} else {
  lappend lines "GRAY BUS PASS: [dict size $buses] buses at [llength $corners] corners"
}
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts $line
}
if {$misses} {
  exit 1
}
