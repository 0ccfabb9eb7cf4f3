# CLOSURE ROUND
# Reads 5_4_eco.odb and writes 5_5_closure.odb, which the final report then
# takes as its filled database. It mends what the ECO on the routed
# database leaves at a top whose clocks it has balanced:
# - hold delay cells that the tree's hold repair put on cfg_clk to core_clk
#   paths while cfg_clk was early, and that the balanced clocks no longer
#   need, are taken off paths short of setup;
# - inputs held by case analysis, which buffer_ports passes over, get a
#   buffer at the port where their extracted slew nears the limit;
# - setup and hold are repaired on the extraction of the ECO's routes, and
#   again on the extraction of the closure's own routes while a miss is
#   left, since a net that repair touches loses its extracted wire and is
#   timed optimistically until it is routed and extracted again;
# - antenna repair and detailed routing alternate up to three times.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
source flow/eco_procs.tcl
set clock_balance::estimate 0
set block [ord::get_db_block]

# Sign-off's extraction reads setup below this one's: by 0.09 ns on run T5
# and by 0.216 ns on run T6's worst path (+0.156 ns here, -0.060 ns there),
# a string of small drivers on long nets. Nets that repair touches are timed
# without their wires as well. Setup is repaired with 0.3 ns in hand, and a
# round of its own follows while less than 0.2 ns, or any hold or slew
# miss, is left.
set setup_margin 0.3
set setup_target 0.2
set hold_margin 0.05
set hold_target 0.02
set rounds 2
set antenna_rounds 3

proc worst {type} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $type]]
}

proc slew_misses {} {
  with_output_to_variable ::closure_slew {
    report_check_types -max_slew -violators
  }
  return [regexp -all -line {\(VIOLATED\)$} $::closure_slew]
}

extract
clock_balance::report_top "extracted, before the closure round"
summary "extracted, before the closure round"
remove_fillers

set margins {}
if {[env_var_exists_and_non_empty SLEW_MARGIN]} {
  lappend margins -slew_margin $::env(SLEW_MARGIN)
}
if {[env_var_exists_and_non_empty CAP_MARGIN]} {
  lappend margins -cap_margin $::env(CAP_MARGIN)
}

for {set round 1} {$round <= $rounds} {incr round} {
  set before [snapshot]
  global_route -start_incremental
  if {$round == 1} {
    strip_hold_cells $setup_margin $hold_margin
    mend_electrical 1
    repair_design {*}$margins
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  summary "closure round $round, repaired on the extracted wires"
  route_changes $before $antenna_rounds 5_5_closure
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_closure_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  # Extraction drops the router's patches from the database, so the
  # database is written ahead of it, after every round.
  orfs_write_db $::env(RESULTS_DIR)/5_5_closure.odb
  extract
  clock_balance::report_top "closure round $round, routed again and extracted"
  summary "closure round $round, routed again and extracted"
  set setup [worst max]
  set hold [worst min]
  set slews [slew_misses]
  puts [format "eco: closure round %d: setup %.3f ns, hold %.3f ns, %d slew misses" $round $setup $hold $slews]
  if {$setup >= $setup_target && $hold >= $hold_target && $slews == 0} {
    break
  }
  remove_fillers
}
