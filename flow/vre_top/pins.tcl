set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc partition_pin_x { partition pin } {
  set iterm [[[ord::get_db_block] findInst $partition] findITerm $pin]
  if { $iterm == "NULL" } {
    error "$partition has no pin $pin"
  }
  set box [$iterm getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron] }]
}

# SOUTH EDGE, CHANNELS
# Each channel's pin sits straight below the partition pin that it feeds.
foreach n {0 1 2 3} {
  set ports [ports_in_order [list ch_rclk$n ch${n}_rst_n ch${n}_phy_valid ch${n}_phy_start ch${n}_phy_data* \
    ch${n}_req_valid ch${n}_req_ready ch${n}_req_addr*]]
  foreach port $ports {
    set pin [string map [list ch_rclk$n ch_rclk ch${n}_rst_n ch_rst_n ch${n}_ ""] $port]
    if { [regexp {^req_addr\[([0-8])\]$} $pin -> bit] } {
      # The partition drives only bits 31:9. The tied bits sit just west of
      # bit 9, at the pin pitch.
      set x [expr { [partition_pin_x u_ch$n {req_addr[9]}] - 1.92 - 0.96 * (8 - $bit) }]
    } else {
      set x [partition_pin_x u_ch$n $pin]
    }
    place_pin -pin_name $port -layer Metal2 -location [list $x [expr { [$die yMin] / double($dbu) }]] \
      -pin_size {0.26 0.78} -force_to_die_boundary
  }
}

# SOUTH EDGE, AXI4 WRITE
# The live signals sit in the channel between partitions 1 and 2, on Metal2
# and Metal4 in turn. The fields that never change are tied beside their pins
# under the partitions' inner corners, west and east of them.
set channel_west [expr { [[[[ord::get_db_block] findInst u_ch1] getBBox] xMax] / double($dbu) }]
set channel_east [expr { [[[[ord::get_db_block] findInst u_ch2] getBBox] xMin] / double($dbu) }]
set address [ports_in_order {m_axi_awaddr*}]
set tied_west [concat [lrange $address 0 8] [ports_in_order {m_axi_awburst* m_axi_awcache* m_axi_awlen*}]]
set live [concat [lrange $address 9 end] [ports_in_order {m_axi_awvalid m_axi_awready m_axi_wdata* m_axi_wlast
  m_axi_wvalid m_axi_wready m_axi_bresp* m_axi_bvalid m_axi_bready}]]
set tied_east [ports_in_order {m_axi_awprot* m_axi_awsize* m_axi_wstrb*}]
place_pin_row $tied_west south [expr { $channel_west - 2.0 - 0.96 * [llength $tied_west] }] [expr { $channel_west - 2.0 }] Metal2
place_pin_row $live south [expr { $channel_west + 2.0 }] [expr { $channel_east - 2.0 }] {Metal2 Metal4}
place_pin_row $tied_east south [expr { $channel_east + 2.0 }] [expr { $channel_east + 2.0 + 0.96 * [llength $tied_east] }] Metal2

# WEST EDGE
# In the band between the partitions and the directory banks, where the
# AXI4-Lite block and the clock entry sit.
set partition_top 0
foreach partition [find_macros vre_channel u_ch* 4] {
  set partition_top [expr { max($partition_top, [[$partition getBBox] yMax] / double($dbu)) }]
}
set bank_bottom [expr { [[[lindex [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist *u_directory* 4] 0] getBBox] yMin] / double($dbu) }]
set west [ports_in_order {
  scan_clk scan_mode scan_en scan_in* scan_out*
  core_rst_n core_clk cfg_clk cfg_rst_n
  s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* irq
}]
place_pin_row $west west [expr { $partition_top + 30.0 }] [expr { $bank_bottom - 30.0 }] Metal3

check_all_pins_placed
