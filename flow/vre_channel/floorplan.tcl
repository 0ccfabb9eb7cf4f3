source flow/util.tcl

lassign [core_box] core_left core_bottom core_right core_top
set core_middle [expr { ($core_left + $core_right) / 2.0 }]

# ELASTIC BUFFER SRAM
# R0 keeps the pins on the bottom edge, facing the south band where the PHY
# capture and both pointer sides sit.
set elastic [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist *u_elastic_buffer* 1]
lassign [macro_size $elastic] width height
set x [snap_down [expr { $core_middle - $width / 2.0 }] $core_left 0.48]
set y [snap_down [expr { $core_bottom + $::env(SOUTH_BAND) }] $core_bottom 3.78]
place_macro -macro_name [$elastic getName] -location [list $x $y] -orientation R0

# STAGING SRAM
# R0 again, near the north edge, so its pins face the chunk check below it.
# The north ports are reached through the channels left at its sides.
set staging [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist *u_staging* 1]
lassign [macro_size $staging] width height
set x [snap_down [expr { $core_middle - $width / 2.0 }] $core_left 0.48]
set y [snap_down [expr { $core_top - $::env(NORTH_BAND) - $height }] $core_bottom 3.78]
place_macro -macro_name [$staging getName] -location [list $x $y] -orientation R0

# KEEP-OUTS
foreach sram [list $elastic $staging] {
  keep_out $sram $::env(SRAM_KEEP_OUT)
}
