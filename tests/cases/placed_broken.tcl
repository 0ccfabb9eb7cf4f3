read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# STAGING SRAM MIRRORED ONTO THE ELASTIC BUFFER
foreach inst [$block getInsts] {
  if { [string match *u_staging* [$inst getName]] && [[$inst getMaster] getType] == "BLOCK" } {
    set staging $inst
  }
  if { [string match *u_elastic_buffer* [$inst getName]] && [[$inst getMaster] getType] == "BLOCK" } {
    set elastic $inst
  }
}
$staging setPlacementStatus PLACED
$staging setOrient MX
lassign [$elastic getOrigin] x y
$staging setOrigin [expr { $x + 1000 }] [expr { $y + 1000 }]

# ONE CELL OFF ITS SUPPLY
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE" } {
    [$inst findITerm VDD] disconnect
    break
  }
}

# REQUEST PIN MOVED TO THE NORTH EDGE
set die [$block getDieArea]
set pin [lindex [[$block findBTerm req_valid] getBPins] 0]
set box [$pin getBBox]
set height [expr { [$box yMax] - [$box yMin] }]
foreach shape [$pin getBoxes] {
  odb::dbBox_destroy $shape
}
odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal2] [$box xMin] [expr { [$die yMax] - $height }] \
  [$box xMax] [$die yMax]

write_db $::env(BROKEN_ODB)
