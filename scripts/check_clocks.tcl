source [file join [file dirname [info script]] check_common.tcl]

# Each tree: clock, the pin it is measured from, insertion limit, skew limit
# (ns). The partition's core_clk takes its share of the plan's split of the
# 5.1 ns and 0.7 ns, which the top checks in full.
set trees_by_design {
  vre_channel {
    {core_clk core_clk 2.4 0.4}
    {ch_rclk ch_rclk 2.7 0.6}
  }
  vre_top {
    {core_clk core_clk 5.1 0.7}
    {ch_rclk0 u_ch0/ch_rclk 2.7 0.6}
    {ch_rclk1 u_ch1/ch_rclk 2.7 0.6}
    {ch_rclk2 u_ch2/ch_rclk 2.7 0.6}
    {ch_rclk3 u_ch3/ch_rclk 2.7 0.6}
  }
}

# DESIGN
set design [load_design CLOCK slow]
if {![dict exists $trees_by_design $design]} {
  error "no clock trees are known for $design"
}
set parasitics [read_parasitics CLOCK]
puts "INFO $design at the slow corner, parasitics $parasitics"
if {$::env(CLOCK_SPEF) ne "estimate"} {
  set missing [unannotated_loaded_drivers]
  report_item parasitics [expr {[llength $missing] == 0}] \
    "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [need_file [need_env CLOCK_SDC]]
if {$design eq "vre_top"} {
  foreach scope {u_ch0 u_ch1 u_ch2 u_ch3} {
    cut_partition_mux $scope
  }
}
set_propagated_clock [all_clocks]
# The bounds are tree targets, so the mode's derates, which belong to the
# timing checks, are set back to 1.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
report_checks -path_delay max -group_path_count 1 > /dev/null

# SINKS
# Every edge-triggered register's clock pin and every SRAM clock pin that a
# clock reaches.
set candidates [all_registers -edge_triggered -clock_pins]
foreach macro [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend candidates {*}[get_pins -quiet [get_full_name $macro]/*CLK]
}
set sinks {}
set mixed 0
foreach pin $candidates {
  set found [clock_arrivals $pin]
  if {[dict size $found] > 1} {
    incr mixed
  }
  dict for {clock time} $found {
    dict lappend sinks $clock [list $time [get_full_name $pin]]
  }
}
puts "INFO [llength $candidates] clock pins, $mixed reached by more than one clock"

proc reference_arrival {name clock} {
  if {[get_ports -quiet $name] ne ""} {
    return [list [dict get [clock_arrivals [sta::get_port_pin_error port $name]] $clock] $name]
  }
  set pins [[lindex [get_nets -of_objects [get_pins $name]] 0] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      $pins finish
      return [list [dict get [clock_arrivals $pin] $clock] [get_full_name $pin]]
    }
  }
  $pins finish
  error "no driver found for $name"
}

# TREES
foreach tree [dict get $trees_by_design $design] {
  lassign $tree clock reference insertion_limit skew_limit
  if {![dict exists $sinks $clock]} {
    report_item $clock 0 "no sink is reached by $clock"
    continue
  }
  lassign [reference_arrival $reference $clock] start start_pin
  set ordered [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $ordered 0] earliest earliest_pin
  lassign [lindex $ordered end] latest latest_pin
  set insertion [expr {$latest - $start}]
  set skew [expr {$latest - $earliest}]
  puts [format "INFO %s: %d sinks, arrival %.3f ns at %s, min %.3f ns at %s, max %.3f ns at %s" \
    $clock [llength $ordered] $start $start_pin $earliest $earliest_pin $latest $latest_pin]
  report_item $clock.insertion [expr {$insertion <= $insertion_limit}] \
    [format "%.3f ns from %s to the latest sink, limit %.1f ns" $insertion $reference $insertion_limit]
  report_item $clock.skew [expr {$skew <= $skew_limit}] \
    [format "%.3f ns between the earliest and latest sink, limit %.1f ns" $skew $skew_limit]
}

# The cfg_clk tree is balanced to core_clk, and its skew against core_clk
# counts in the core_clk skew.
if {$design eq "vre_top"} {
  if {![dict exists $sinks cfg_clk]} {
    report_item cfg_clk 0 "no sink is reached by cfg_clk"
  } else {
    set both [lsort -real -index 0 [concat [dict get $sinks core_clk] [dict get $sinks cfg_clk]]]
    set spread [expr {[lindex $both end 0] - [lindex $both 0 0]}]
    report_item cfg_clk.balance [expr {$spread <= 0.7}] \
      [format "%.3f ns between the earliest and latest sink of core_clk and cfg_clk, limit 0.7 ns" $spread]
  }
}

if {$::check_failures} {
  puts "FAIL clocks: [failure_count]"
  exit 1
}
puts "PASS clocks: every tree of $design within its limits"
