# In a copy of the top floorplan u_ch2 and u_ch3 move 10 um east, which
# widens the channel between u_ch1 and u_ch2 to about 50 um.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set shift [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach name {u_ch2 u_ch3} {
  set inst [$block findInst $name]
  lassign [$inst getOrigin] x y
  $inst setPlacementStatus PLACED
  $inst setOrigin [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
}
write_db $::env(CASE_COPY)
