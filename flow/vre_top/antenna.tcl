# PARTITION ANTENNAS
# The partition's abstract carries no antenna values, so a net that crosses
# its edge can break the antenna rule in the GDS while check_antennas passes.
# Each such net gets a diode beside the partition pin, and each gate that a
# partition output drives gets one beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc vre_add_diode { block master net x y name } {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "vre_channel" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      error "antenna: no pin shape for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    vre_add_diode $block $diode_master $net $x $y "partition_diode_$count"
    incr count
    if { ![$iterm isOutputSignal] } {
      continue
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [[[$load getInst] getMaster] getType] == "CORE" } {
        lassign [[$load getInst] getLocation] x y
        vre_add_diode $block $diode_master $net $x $y "partition_diode_$count"
        incr count
      }
    }
  }
}
puts "antenna: $count diodes added on partition nets"

global_connect
detailed_placement
check_placement -verbose
