source [file join [file dirname [info script]] check_common.tcl]

# The core was sized for 54% from the floorplan's own cell area, and a whole
# row moves the figure by 0.2 points, so more than one point either way means
# the netlist has changed since and the core table (Implementation flow, Core
# size) must be redone. Repair after placement may add up to three points,
# about 32,000 um2 or a twelfth of the cell area, before the netlist rather
# than the placement is taken to need the fix.
set target 54.0
set tolerance 1.0
set repair_allowance 3.0

# AREA
# Utilization as the plan counts it: standard cells after scan insertion plus
# macros, over the core. A flop that is not yet a scan flop counts at the area
# of its scan twin. Fill and decap cells are not logic and are left out.
proc utilization {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [need_file $path]
  set block [[$db getChip] getBlock]
  set area_unit [expr {double([[$db getTech] getDbUnitsPerMicron]) ** 2}]
  set cells 0.0
  set macros 0.0
  set growth 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
    if {[$master getType] eq "BLOCK"} {
      set macros [expr {$macros + $area}]
    } elseif {[string match CORE* [$master getType]] && ![regexp {^sg13g2_(fill|decap)_} $name]} {
      set cells [expr {$cells + $area}]
      incr count
      if {[regexp {^sg13g2_(dfrbpq?_\d)$} $name -> flop]} {
        set twin [[$master getLib] findMaster sg13g2_s$flop]
        if {$twin eq "NULL"} {
          error "no scan twin for $name"
        }
        set growth [expr {$growth + [$twin getWidth] * [$twin getHeight] / $area_unit - $area}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $area_unit}]
  if {$count == 0 || $core_area <= 0} {
    error "$path holds no placed standard cells or no core"
  }
  set percent [expr {100.0 * ($cells + $growth + $macros) / $core_area}]
  set density [expr {100.0 * ($cells + $growth) / ($core_area - $macros)}]
  set figures [format "%.2f%% (%d cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.0f um2; cells over core less macros %.2f%%)" \
    $percent $count $cells $growth $macros $core_area $density]
  odb::dbDatabase_destroy $db
  return [list $percent $figures]
}

# START AND PLACEMENT
lassign [utilization [need_env UTIL_FLOORPLAN_ODB]] start start_figures
report_item start_utilization [expr {abs($start - $target) <= $tolerance}] \
  "$start_figures at the floorplan, target $target +- $tolerance"

lassign [utilization [need_env UTIL_PLACED_ODB]] placed placed_figures
report_item placed_utilization [expr {$placed >= $target - $tolerance && $placed <= $target + $repair_allowance}] \
  "$placed_figures after placement and repair, allowed [expr {$target - $tolerance}] to [expr {$target + $repair_allowance}]"

if {$::check_failures} {
  puts "FAIL utilization: [failure_count]"
  exit 1
}
puts "PASS utilization: start and placed utilization within bounds"
