# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# TopMetal2 runs over the whole die and holds the top's supply pins.
# TopMetal1 stops at the partitions, whose own TopMetal1 straps take its place.
# Its pitch is a nineteenth of the partition pitch and its first strap 5 um
# into partition 0, so that the straps flank every 40 um channel 5 um outside
# it and no via stack lands among the AXI4 bus tracks.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "vre_channel" } {
    lappend partitions [[$inst getBBox] xMin]
  }
}
set partitions [lsort -integer $partitions]
set partition_pitch [expr { ([lindex $partitions 1] - [lindex $partitions 0]) / double($dbu) }]
set strap_pitch [expr { round($partition_pitch / 19.0 * 200) / 200.0 }]
set strap_offset [expr { ([lindex $partitions 0] - [[$block getCoreArea] xMin]) / double($dbu) + 5.0 - 1.5 }]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# DIRECTORY SRAM GRID
# Metal5 straps every 20 um cross the banks' upright Metal4 supply pins,
# VDD! in the lower part and VDDARRAY! in the upper part.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION GRID
# Only vias: the TopMetal2 straps above drop onto the partitions' TopMetal1
# supply pins.
define_pdn_grid -name partition -macro -cells vre_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
