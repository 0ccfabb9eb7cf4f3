# SRAM OUTPUT REGISTERS
# Each SRAM output drives one register, and the plan puts that register
# beside its pin: the output pins allow only 64 fF. Global placement pulls
# the registers toward their loads, so each one is moved under its pin here
# and detailed placement legalizes it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr { round(3.78 * $dbu) }]
set moved 0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" || ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isInputSignal] } {
        lappend loads [$load getInst]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    if { [llength $loads] != 1 || ![string match sg13g2_*df* [[[lindex $loads 0] getMaster] getName]] } {
      error "sram_registers: [$inst getName]/[[$iterm getMTerm] getName] drives [llength $loads] loads, not one register"
    }
    lassign [$iterm getAvgXY] found x y
    set register [lindex $loads 0]
    $register setLocation [expr { $x - [[$register getMaster] getWidth] / 2 }] \
      [expr { $bottom - 4 * $row_height }]
    $register setPlacementStatus PLACED
    incr moved
  }
}
puts "sram_registers: $moved output registers moved under their SRAM pins"
