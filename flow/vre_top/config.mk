export DESIGN_NAME = vre_top
export PLATFORM = ihp-sg13g2

# SYNTHESIS
export SYNTH_NETLIST_FILES = build/vre_top/synth/scan.v
# The flow's constraints are the functional ones with scan enable free, so
# that shift paths get hold repair. FLOW_SDC names them again after the tree.
export FLOW_SDC = constraints/vre_top.flow.sdc
export SDC_FILE ?= $(FLOW_SDC)
export REMOVE_ABC_BUFFERS = 1

# LIBRARIES AND MACROS
# The partitions enter as the abstracts of their placed database, one
# timing view for each corner.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
PARTITION_DIR ?= build/vre_channel/results/ihp-sg13g2/vre_channel/base
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_DIR)/vre_channel.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PARTITION_DIR)/6_final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_DIR)/vre_channel_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_DIR)/vre_channel_fast.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# FLOORPLAN
# Four partitions of 1,010.40 um and three 39.84 um channels leave 39.84 um
# at each end. The height keeps the outline at 2:1.
export CORE_AREA = 5.28 7.56 4235.52 2113.02
export DIE_AREA = 0 0 4240.80 2120.58
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/vre_top/fastroute.tcl
export FOOTPRINT_TCL = flow/vre_top/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/vre_top/pdn.tcl
# 83 sites, the widest site multiple within the 40 um channel limit, so that
# no channel is widened by snapping to the site grid.
export PARTITION_SPACING = 39.84
export PARTITION_SOUTH_GAP = 30.24
export DIRECTORY_NORTH_GAP = 20
export SRAM_KEEP_OUT = 5
export PARTITION_KEEP_OUT = 5

# SCAN
# Registers become scan flops ahead of the flow (flow/scan_replace.tcl) and
# are stitched once global placement has given them places. Chains 0 to 7
# pass through the partitions as the RTL connects them.
export SCAN_CHAINS = 8:core_clk 9:core_clk 10:core_clk 11:cfg_clk
export SCAN_BAND_UM = 20

# PLACEMENT
export PLACE_DENSITY = 0.60
# Slew and capacitance are repaired with the margin that the worst nets
# need: on release 1.0's final layouts, sign-off's slow extraction read up to
# 1.6 times the placement estimate on 99% of the nets near a limit, and a
# margin m covers a ratio of 1 / (1 - m) (derived in the flow notes).
export SLEW_MARGIN = 40
export CAP_MARGIN = 40
export RECOVER_AT_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = flow/gate_place.tcl
# Tied pins share a tie cell once the chains are stitched, up to the
# library's fanout limit within a 50 um square (derived in the flow notes).
export TIE_DISTANCE_UM = 50
export FANOUT_LIMIT = 8
export POST_RESIZE_TCL = flow/resize.tcl
# The recovery after the placement's repair (flow/recover.tcl) keeps setup at
# the margin that repair keeps before routing. The placement stage does not
# see SETUP_SLACK_MARGIN itself.
export RECOVER_SETUP_GUARD = $(SETUP_SLACK_MARGIN)

# CLOCK TREE
# The library's fanout limit of 8 binds the tree too. Repair waits for the
# constraints to be read again on the built tree (flow/cts_repair.tcl).
# The tree takes no dummy loads: on the partition they were 363 cells, and
# without them the slow corner's skew moved from 0.319 to 0.322 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.08
# Routing detours around the SRAMs add up to 1 ns to a few paths after
# global route, so setup is repaired with margin before it.
export SETUP_SLACK_MARGIN = 0.4

# ROUTING
# Signals stay on Metal1 to Metal5 as in the partitions, and TopMetal2
# carries only the grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/vre_top/antenna.tcl
export POST_GLOBAL_ROUTE_TCL = flow/antenna_margin.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
