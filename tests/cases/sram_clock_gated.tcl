# In a copy of the top, the A_CLK pin of the SRAM whose name sorts first is
# moved behind a new clock gate, enabled by a tie cell of its own.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {![llength $srams]} {
  error "sram_clock_gated: no SRAM in $::env(CASE_ODB)"
}
set sram [lindex [lsort -index 0 $srams] 0 1]
set pin [$sram findITerm A_CLK]
set clock_net [$pin getNet]
if {$clock_net == "NULL"} {
  error "sram_clock_gated: [$sram getName]/A_CLK is not connected"
}

# GATE AND TIE CELL
# Both cells go just outside the macro edge nearest the pin.
proc new_cell {master_name name x y} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst == "NULL"} {
    error "sram_clock_gated: cannot create $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

lassign [$pin getAvgXY] ok x y
set box [$sram getBBox]
if {!$ok} {
  set x [$box xMin]
  set y [$box yMin]
}
set height [[$db findMaster sg13g2_slgcp_1] getHeight]
if {$y - [$box yMin] < [$box yMax] - $y} {
  set row [expr {[$box yMin] - $height}]
} else {
  set row [$box yMax]
}
set gate [new_cell sg13g2_slgcp_1 case_sram_clock_gate $x $row]
set tie [new_cell sg13g2_tiehi case_sram_clock_tie [expr {$x + [[$gate getMaster] getWidth]}] $row]

# CONNECTIONS
set enable [odb::dbNet_create $block case_sram_clock_enable]
[$tie findITerm L_HI] connect $enable
[$gate findITerm GATE] connect $enable
[$gate findITerm SCE] connect $enable
[$gate findITerm CLK] connect $clock_net
set gated [odb::dbNet_create $block case_sram_gated_clock]
$gated setSigType CLOCK
[$gate findITerm GCLK] connect $gated
$pin disconnect
$pin connect $gated

puts "sram_clock_gated: [$sram getName]/A_CLK moved from [$clock_net getName] behind [$gate getName]"
write_db $::env(CASE_COPY)
