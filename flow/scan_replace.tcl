# SCAN FLOPS
# Every register becomes its scan twin except the synchronizer and reset
# synchronizer stages, which stay plain so that no chain passes a first stage
# and the crossings keep their structure. The kit's scan cells have two more
# pins, so each flop is re-created under its own name. This is done on the
# synthesized netlist, ahead of the flow, because constraints read before the
# swap lose every exception that names a re-created register.
read_lef $::env(TECH_LEF)
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  error "scan_replace: no scan_en net"
}
set scan_masters [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2]

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_masters $master_name] } {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  if { $q_net != "NULL" && [regexp {sync_stage[0-9]+_q|reset_stage[0-9]+_q} [$q_net getName]] } {
    incr kept
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set master [[ord::get_db] findMaster [dict get $scan_masters $master_name]]
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan_replace: $replaced registers replaced by scan flops, $kept synchronizer stages kept"
if { $replaced == 0 } {
  error "scan_replace: no register replaced"
}

write_verilog $::env(SCAN_NETLIST)
