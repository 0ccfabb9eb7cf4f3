source [file join [file dirname [info script]] check_common.tcl]

# START'S RESOLUTION TIME
# A cfg reset that falls at START's launch edge can leave start_request_reg
# metastable, and it then has the setup slack of its paths to core_clk to
# resolve. Every endpoint in START's fan-out is counted, clock gate enable
# pins included, since a gate latch samples its enable earlier than a flop.
set corner [need_env START_CORNER]
set register [need_env START_REGISTER]
set design [load_design START $corner]
foreach partition {u_ch0 u_ch1 u_ch2 u_ch3} {
  set cell [get_cells -quiet $partition]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    error "$partition is not linked from a netlist"
  }
}
set parasitics [read_parasitics START]
set missing [unannotated_loaded_drivers]
report_item parasitics [expr {[llength $missing] == 0}] \
  "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4], $parasitics"

set ::clock_tree_built 1
read_sdc [need_file [need_env START_SDC]]
set crossings [read_crossings [need_file signoff/vre_channel.toml]]
foreach partition {u_ch0 u_ch1 u_ch2 u_ch3} {
  partition_exceptions $partition $crossings
}
set_propagated_clock [all_clocks]

set clock_pin [get_pins -quiet $register/CLK]
if {$clock_pin eq ""} {
  error "no register $register"
}

# ENDPOINTS
# One path to each endpoint that START reaches, from its clock pin.
set paths [find_timing_paths -from $clock_pin -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set endpoints 0
set gates 0
set worst ""
set worst_gate ""
foreach path $paths {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set cell [get_cells -of_objects $pin]
  incr endpoints
  if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
    incr gates
    if {$worst_gate eq "" || $slack < [lindex $worst_gate 0]} {
      set worst_gate [list $slack [get_full_name $pin]]
    }
  }
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $pin]]
  }
}
report_item endpoints [expr {$endpoints > 0}] "$endpoints endpoints in the fan-out of $register, $gates of them clock gate enable pins"
if {$worst eq ""} {
  exit 1
}
report_item resolution [expr {[lindex $worst 0] > 0}] \
  [format "%.3f ns at %s (%s corner)" {*}$worst $corner]
if {$worst_gate ne ""} {
  puts [format "INFO worst gate enable: %.3f ns at %s" {*}$worst_gate]
} else {
  puts "INFO no clock gate enable pin is in the fan-out of $register"
}
if {$::check_failures} {
  puts "CHECK FAIL: $::check_failures of $::check_items items"
  exit 1
}
puts "CHECK PASS: $::check_items items"
