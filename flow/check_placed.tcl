source $::env(SCRIPTS_DIR)/util.tcl
# Only the slow corner is loaded, so that every figure below is that corner's.
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if { ![info exists ::env(PLACED_ODB)] } {
  set ::env(PLACED_ODB) $::env(RESULTS_DIR)/3_4_place_resized.odb
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set failures {}

proc failures_in { text label } {
  set found {}
  foreach line [split $text "\n"] {
    if { [string trim $line] != "" } {
      lappend found "$label: [string trim $line]"
    }
  }
  return $found
}

# CONSTRAINTS
# Every warning while reading the SDC is an error, since one usually means a
# constraint that matches nothing.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    lappend failures "sdc: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
lappend failures {*}[failures_in $setup_log check_setup]

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro: $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}
foreach a $macros {
  foreach b $macros {
    if { [$a getName] >= [$b getName] } {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if { [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax] } {
      lappend failures "macro: [$a getName] overlaps [$b getName]"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# Cells are not yet legalized onto the rails after global placement, so the
# grid is checked for its own shapes, pins and macros only.
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend failures "supply: $net $message"
  }
}

# TIMING AT THE SLOW CORNER
set report $::env(REPORTS_DIR)/placed_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 200 -format end >> $report

set summary [open $::env(REPORTS_DIR)/placed_summary.txt w]
puts $summary "wns_slow_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "tns_slow_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
set cell_area 0.0
set cells 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" } {
    incr cells
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
}
puts $summary "standard_cells $cells"
puts $summary "standard_cell_area_um2 [format %.0f $cell_area]"
puts $summary "failures [llength $failures]"
close $summary

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if { [llength $failures] > 0 } {
  error "[llength $failures] placement checks failed"
}
puts "placement checks passed"
