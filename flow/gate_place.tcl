source flow/post_global_place.tcl

# CLOCK GATES AT THEIR FLOPS
# The placer leaves each clock gate beside its enable logic, up to 700 um
# from the flops that it clocks. Each gate moves to the centroid of its
# flops, so that its branch of the tree starts among them, and detailed
# placement legalizes it.
set block [ord::get_db_block]
set moved 0
set distances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    error "gate_place: [$inst getName] clocks nothing"
  }
  set box [$inst getBBox]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2}]
  lappend distances [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double([$block getDbUnitsPerMicron])}]
  $inst setLocation $x $y
  incr moved
}
if {$moved} {
  puts [format "gate_place: %d clock gates moved to their flops, by %.0f um at most and %.0f um on average" \
    $moved [tcl::mathfunc::max {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / $moved}]]
}
