source flow/fastroute.tcl

# AXI4 CHANNEL
# The write bus runs north between partitions 1 and 2 on the vertical
# layers, with no standard cells but the slice and its repeaters. The global
# derating of Metal2, set for pin access among dense cells, would leave it
# 26 tracks there, so the channel and its north mouth get the planned
# capacity back (implementation plan, AXI4 channel between partitions 1 and 2).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set west [[$block findInst u_ch1] getBBox]
set east [[$block findInst u_ch2] getBBox]
set channel [list [expr { [$west xMax] / double($dbu) }] [expr { [$west yMin] / double($dbu) }] \
  [expr { [$east xMin] / double($dbu) }] [expr { [$west yMax] / double($dbu) + 60.0 }]]
set_global_routing_region_adjustment $channel -layer Metal2 -adjustment 0.2
set_global_routing_region_adjustment $channel -layer Metal3 -adjustment 0.2
set_global_routing_region_adjustment $channel -layer Metal4 -adjustment 0.05
