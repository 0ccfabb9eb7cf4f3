# POST-ROUTE ECO
# Reads 5_route.odb and writes 5_4_eco.odb, which the final report takes as
# its filled database. Timing comes from the parasitics extracted from the
# routed wires. At a top the clock trees are balanced first and routed
# again, then slew, capacitance, setup and hold are repaired. Only new and
# resized cells move, and only nets with a new, moved or resized cell on
# them are routed again globally.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
source flow/eco_procs.tcl
set clock_balance::estimate 0
set block [ord::get_db_block]

# Sign-off extracts on its own, so setup keeps 0.1 ns and hold 0.05 ns in
# hand over this extraction.
set setup_margin 0.1
set hold_margin 0.05
# The top's partitions and registers are balanced to 0.55 ns of the 0.7 ns
# skew limit, which leaves room for the routing of the new strings.
set skew_target 0.55

extract
summary "extracted, before the ECO"
remove_fillers

# CLOCK BALANCE AT A TOP
if {[$block getName] eq "vre_top"} {
  clock_balance::report_top "extracted"
  set before [snapshot]
  global_route -start_incremental
  clock_balance::balance_top $skew_target
  route_changes $before
  extract
  clock_balance::report_top "balanced, routed again and extracted"
  summary "clocks balanced"
}

# REPAIR
# At a top the clock trees are balanced once more on the extraction of the
# new routes, which moved the partition pins by up to 0.15 ns.
set before [snapshot]
global_route -start_incremental
if {[$block getName] eq "vre_top"} {
  clock_balance::balance_top $skew_target
}

mend_electrical

set margins {}
if {[env_var_exists_and_non_empty SLEW_MARGIN]} {
  lappend margins -slew_margin $::env(SLEW_MARGIN)
}
if {[env_var_exists_and_non_empty CAP_MARGIN]} {
  lappend margins -cap_margin $::env(CAP_MARGIN)
}
repair_design {*}$margins
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
summary "repaired, on the extracted wires of the old routes"
# One round of antenna repair left a Metal3 net at a ratio of 213 in run
# P10, so the router and the repair alternate up to three times.
route_changes $before 3
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect

# Extraction drops the router's patches from the database, so the database
# is written ahead of it.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
extract
if {[$block getName] eq "vre_top"} {
  clock_balance::report_top "final"
}
summary "routed again and extracted"
