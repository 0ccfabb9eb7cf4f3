# FINAL REPAIR ON THE ROUTED DATABASE
# Reads the top's 5_6_sizing.odb and writes 5_6_repair.odb, which the shift
# hold stage takes as its source. The closure repairs hold on the extracted
# wires of its old routes, and every later stage routes the design again
# along the global routes, which moves the clock arrival at some sinks and
# lengthens some nets. In the release 1.1 run the closure's repair left
# every endpoint with hold to spare on that estimate (+0.052 ns), and after
# its routing two data inputs of directory bank 2's SRAM missed hold by
# 0.23 ns at the slow corner and 0.10 ns at the fast one, which neither the
# sizing nor the shift stage repairs; the sizing read +0.152 ns of setup
# before its routing and -0.081 ns after it. Where the routed database
# misses setup, cells are sized up only, as in the sizing stage, with a
# margin that covers that loss; where it misses hold, hold cells are added.
# Both work on the extracted wires, and the design is routed again once.
# With neither miss the sizing's database is taken as it stands.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_sizing.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
source flow/eco_procs.tcl
set clock_balance::estimate 0

proc worst {type} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $type]]
}

set setup_target 0.0
set setup_margin 0.3
set hold_target 0.02
set hold_margin 0.05

extract
summary "final repair, extracted"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
set setup [worst max]
set hold [worst min]

if {$setup < $setup_target || $hold < $hold_target} {
  remove_fillers
  set before [snapshot]
  global_route -start_incremental
  # New hold cells are timed on Steiner trees of their placement, the
  # rest on the extraction (flow/closure.tcl).
  estimate_parasitics -placement
  extract
  if {$setup < $setup_target} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -repair_tns 100
  }
  if {$hold < $hold_target} {
    repair_timing -hold -hold_margin $hold_margin
  }
  summary "final repair, on the extracted wires"
  route_changes $before 3 5_6_repair
  check_antennas -report_file $::env(REPORTS_DIR)/5_6_repair_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  # Extraction drops the router's patches from the database, so the
  # database is written ahead of it.
  orfs_write_db $::env(RESULTS_DIR)/5_6_repair.odb
  extract
  clock_balance::report_top "final repair, routed again and extracted"
  summary "final repair, routed again and extracted"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
} else {
  file copy -force $::env(RESULTS_DIR)/5_6_sizing.odb $::env(RESULTS_DIR)/5_6_repair.odb
  # The copy keeps its source's date, which make would take as out of date.
  file mtime $::env(RESULTS_DIR)/5_6_repair.odb [clock seconds]
}
puts [format "eco: final repair: setup %.3f ns before, %.3f ns after; hold %.3f ns before, %.3f ns after" \
  $setup [worst max] $hold [worst min]]
