# CLOSURE ROUND
# Reads 5_4_eco.odb and writes 5_5_closure.odb, which the final report then
# takes as its filled database. It mends what the ECO on the routed
# database leaves at a top whose clocks it has balanced:
# - hold delay cells that the tree's hold repair put on cfg_clk to core_clk
#   paths while cfg_clk was early, and that the balanced clocks no longer
#   need, are taken off paths short of setup;
# - inputs held by case analysis, which buffer_ports passes over, get a
#   buffer at the port where their extracted slew nears the limit;
# - setup and hold are repaired on the extraction of the ECO's routes, with
#   each corner's RC, and the design is routed and extracted again (further
#   rounds on the closure's own routes are set off: see rounds);
# - hold is repaired here on the functional constraints only, and shift
#   hold after the sizing (flow/shift_hold.tcl), while the strip also reads
#   the shift-mode hold of each cell (flow/hold_scan.tcl);
# - antenna repair and detailed routing alternate up to three times.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
source flow/eco_procs.tcl
set clock_balance::estimate 0
set block [ord::get_db_block]

# Before each round's repairs the resizer takes its parasitics from the
# placement (estimate_parasitics -placement), and the extraction is then
# read over them: unchanged nets are timed on their extracted wires, and
# each net that a repair makes on a Steiner tree of its pins. Without that
# source the resizer warned EST-0027 and timed every new net without wires:
# in trial T19's round, repair_design put a sg13g2_buf_1 on eight loads of a
# tracker net, and setup read +0.227 ns before routing and -0.398 ns after
# it, on that buffer's 1.0 ns slew. The estimates read short of the
# extraction (from the global routes, -0.086 ns against -0.398 ns on the
# worst path of T19's round-1 database), so setup is repaired with 0.35 ns
# in hand. A further round, where rounds allows one, follows while less than
# 0.1 ns, or any hold or slew miss, is left.
set setup_margin 0.35
set setup_target 0.1
set hold_margin 0.05
set hold_target 0.02
# Hold cells with this much hold slack beyond their own delay and the
# margin serve no check and are taken out.
set hold_spare 0.1
# A second round on the first round's routes stopped in repair_timing with
# RSZ-0074 (a routed net whose global route no longer reaches its pins) on
# run T8, so the closure runs one round.
set rounds 1
set antenna_rounds 3

# Inputs of the SRAMs allow 0.595 ns of slew at the slow corner, against
# 2.51 ns at the cells, so the design-wide margin that mend_electrical sets
# leaves them none: run T8 had one SRAM data input at 0.616 ns after the
# round's routing. SRAM inputs over this slew are mended as well.
set ::macro_slew_mend 0.5

# The extraction is kept on disk, so that it can be read again over the
# global-route estimate once the round's database edits are made.
proc extract_saved {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_5_closure_extracted.spef
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(RESULTS_DIR)/5_5_closure_extracted_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $scaled}]} {
      error "extract_saved: no capacitance unit to scale in $spef"
    }
    read_spef -corner $corner $scaled
  }
  file delete -force $spef
  sta::find_timing_cmd 1
}

proc read_saved_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_closure_extracted_$corner.spef
  }
  sta::find_timing_cmd 1
}

proc worst {type} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $type]]
}

proc slew_misses {} {
  with_output_to_variable ::closure_slew {
    report_check_types -max_slew -violators
  }
  return [regexp -all -line {\(VIOLATED\)$} $::closure_slew]
}

extract_saved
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
    strip_hold_cells $setup_margin $hold_margin $hold_spare $::env(RESULTS_DIR)/5_4_hold_shift.txt
    mend_electrical 1
  }
  # Nets that the edits above or the repairs make are timed on Steiner
  # trees of their placement, and the extraction is read over all others;
  # a net that a stripped hold cell joined keeps the extraction of its old
  # part. The global routes served for neither in trial T19's database:
  # with the estimate from them set before the edits, repair_design
  # stopped with EST-0104 (inconsistent parasitics state); set after them,
  # with EST-0005 (no global routes); and with the edits routed globally
  # first, with RSZ-0074 (a global route that reaches one of a net's two
  # pins).
  estimate_parasitics -placement
  read_saved_extraction
  if {$round == 1} {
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
  extract_saved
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

# MENDING ROUND
# Nets still over a slew or capacitance limit after the round's routing,
# or into an SRAM input over macro_slew_mend, are mended by sizing and
# buffering in the database, and the design is routed again. The round
# runs no repair_timing, which stopped with RSZ-0074 on the round's routes.
set misses [dict size [electrical_nets]]
puts "eco: $misses nets over a slew or capacitance limit or into an SRAM input over $::macro_slew_mend ns"
if {$misses > 0} {
  remove_fillers
  set before [snapshot]
  global_route -start_incremental
  mend_electrical 1
  route_changes $before $antenna_rounds 5_5_closure
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_closure_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_5_closure.odb
  extract
  clock_balance::report_top "mending round, routed again and extracted"
  summary "mending round, routed again and extracted"
  puts [format "eco: mending round: setup %.3f ns, hold %.3f ns, %d nets over a limit or into an SRAM input over %s ns" \
    [worst max] [worst min] [dict size [electrical_nets]] $::macro_slew_mend]
}

foreach corner {slow fast} {
  file delete -force $::env(RESULTS_DIR)/5_5_closure_extracted_$corner.spef
}
