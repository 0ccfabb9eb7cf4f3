source flow/util.tcl

lassign [core_box] core_left core_bottom core_right core_top
set width [expr { $core_right - $core_left }]

# SOUTH EDGE
# The PHY pins and the request port take the middle three fifths of the edge,
# under the south band. The outer fifths stay free for the top's tied AXI4
# write pins under the partitions' inner corners.
set south [ports_in_order {
  ch_rclk ch_rst_n phy_valid phy_start phy_data*
  req_valid req_ready req_addr*
}]
place_pin_row $south south [expr { $core_left + 0.2 * $width }] [expr { $core_left + 0.8 * $width }] Metal2

# NORTH EDGE
set north [ports_in_order {
  scan_mode scan_en scan_in* scan_out*
  cmd_* rpt_* core_rst_n core_clk out_* sts_* cfg_*
}]
# About 250 pins over the staging SRAM, so they alternate between the two
# vertical layers to spread their access.
place_pin_row $north north [expr { $core_left + 0.04 * $width }] [expr { $core_right - 0.04 * $width }] {Metal2 Metal4}

check_all_pins_placed
