export DESIGN_NAME = vre_channel
export PLATFORM = ihp-sg13g2

# SYNTHESIS
export SYNTH_NETLIST_FILES = build/vre_channel/synth/synth.v
export SDC_FILE ?= constraints/vre_channel.func.sdc
export REMOVE_ABC_BUFFERS = 1

# LIBRARIES AND MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# FLOORPLAN
# The core is 900 um wide for the staging SRAM and its two side channels, and
# as tall as 54% utilization needs (derived in the flow notes). Its corner
# sits on the site and row grid, one site and two rows in from the die.
export CORE_AREA = 5.28 7.56 905.76 1179.36
export DIE_AREA = 0 0 911.04 1186.92
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export FOOTPRINT_TCL = flow/vre_channel/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export MACRO_PLACEMENT_TCL = flow/vre_channel/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/vre_channel/pdn.tcl
export SOUTH_BAND = 110
export NORTH_BAND = 40
export SRAM_KEEP_OUT = 10

# PLACEMENT
# Scan replaces flops after placement, so the timing-driven placer would
# size against a netlist that is about to change.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = flow/connect_supplies.tcl
export POST_RESIZE_TCL = flow/connect_supplies.tcl

# CLOCK TREE
# The library's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.03

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
