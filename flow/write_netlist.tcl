# NETLIST FOR FLAT TIMING
# The flow's final netlist leaves out every physical-only cell, the antenna
# diodes too, while the extracted parasitics connect the diodes. This one
# keeps them and leaves out only the fill cells.
read_db $::env(NETLIST_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
