source [file join [file dirname [info script]] check_common.tcl]

set limit 40.0

read_db [need_file [need_env CHANNEL_ODB]]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vre_channel"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$inst getName] $box]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set names [lmap partition $partitions {lindex $partition 1}]
report_item partitions [expr {$names eq {u_ch0 u_ch1 u_ch2 u_ch3}}] "[llength $names] partitions west to east: $names"
if {[llength $partitions] == 0} {
  exit 1
}

# CHANNELS
# Every gap is measured between placement boxes, west end, between
# neighbours, east end and down to the south edge. A gap must be positive and
# at most the limit.
proc gap {item low high} {
  set width [expr {($high - $low) / $::dbu}]
  report_item $item [expr {$width > 0 && $width <= $::limit}] [format "%.2f um, limit %.1f um" $width $::limit]
}

lassign [lindex $partitions 0] - first first_box
gap channel_west_$first [$die xMin] [$first_box xMin]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lassign [lindex $partitions $index-1] - west west_box
  lassign [lindex $partitions $index] - east east_box
  gap channel_${west}_$east [$west_box xMax] [$east_box xMin]
}
lassign [lindex $partitions end] - last last_box
gap channel_${last}_east [$last_box xMax] [$die xMax]
foreach partition $partitions {
  lassign $partition - name box
  gap channel_${name}_south [$die yMin] [$box yMin]
}

if {$::check_failures} {
  puts "FAIL channels: [failure_count] in [file tail $::env(CHANNEL_ODB)]"
  exit 1
}
puts "PASS channels: every channel of [file tail $::env(CHANNEL_ODB)] within $limit um"
