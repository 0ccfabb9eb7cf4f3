source flow/util.tcl

lassign [core_box] core_left core_bottom core_right core_top
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARTITIONS
# Partition N stands above channel N's pins, west to east, with the routing
# channels between them at their planned width.
set partitions [find_macros vre_channel u_ch* 4]
lassign [macro_size [lindex $partitions 0]] width height
set spacing $::env(PARTITION_SPACING)
set row [expr { 4 * $width + 3 * $spacing }]
set x [snap_down [expr { ([$die xMin] + [$die xMax]) / (2.0 * $dbu) - $row / 2.0 }] 0 0.48]
set y [snap_down [expr { $core_bottom + $::env(PARTITION_SOUTH_GAP) }] $core_bottom 3.78]
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation R0
  set x [expr { $x + $width + $spacing }]
}

# DIRECTORY BANKS
# One row along the north edge. R0 keeps the pins on the bottom edge, facing
# south to the merge logic in the band below.
set banks [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist *u_directory* 4]
lassign [macro_size [lindex $banks 0]] width height
set gap [expr { ($core_right - $core_left - 4 * $width) / 5.0 }]
set y [snap_down [expr { $core_top - $::env(DIRECTORY_NORTH_GAP) - $height }] $core_bottom 3.78]
set x [expr { $core_left + $gap }]
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list [snap_down $x $core_left 0.48] $y] -orientation R0
  set x [expr { $x + $width + $gap }]
}

# KEEP-OUTS
foreach bank $banks {
  keep_out $bank $::env(SRAM_KEEP_OUT)
}
foreach partition $partitions {
  keep_out $partition $::env(PARTITION_KEEP_OUT)
}
source flow/vre_top/pins.tcl
