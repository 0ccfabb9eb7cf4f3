SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec

NUM_CORES ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
vre_top_SOURCES = $(sort $(wildcard rtl/*.sv))
vre_channel_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vre_channel.json"))["files"]))')

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=build/$(1) NUM_CORES=$(NUM_CORES) $(if $($(1)_SDC),SDC_FILE=$($(1)_SDC))
results = build/$(1)/results/ihp-sg13g2/$(1)/base
final = $(results)

.PHONY: all ci-flow test-checks
all: vre_top-place

# SYNTHESIS
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

vre_top_BLACKBOXES = vre_channel

# The synthesized netlists are sign-off's reference, so make keeps them.
.PRECIOUS: build/%/synth/synth.v build/%/synth/scan.v

.SECONDEXPANSION:
build/%/synth/synth.v: $$($$*_SOURCES) flow/synth.tcl
	mkdir -p $(@D)
	DESIGN_NAME=$* SYNTH_DIR=$(@D) SYNTH_SOURCES="$($*_SOURCES)" \
	SYNTH_PARAMS="$($*_PARAMS)" SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PERIOD_PS=7143 PLATFORM_DIR=$(PLATFORM_DIR) \
	yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	cat $(@D)/synth_cells.txt

# SCAN REPLACEMENT
# Flops become scan flops on the synthesized netlist, ahead of the flow.
SCAN_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
vre_top_SCAN_LEFS = $(call results,vre_channel)/vre_channel.lef

build/%/synth/scan.v: build/%/synth/synth.v flow/scan_replace.tcl $$($$*_SCAN_LEFS)
	DESIGN_NAME=$* TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SCAN_LEFS="$(SCAN_LEFS) $($*_SCAN_LEFS)" \
	SYNTH_NETLIST=$< SYNTH_COUNTS=$(<D)/synth_cells.txt SCAN_NETLIST=$@ openroad -no_init -exit flow/scan_replace.tcl > $(@D)/scan_replace.log
	grep "^scan_replace:" $(@D)/scan_replace.log

# FLOW STAGES
# The installed flow's own dependencies rerun synthesis on every call when the
# netlist comes from outside, so its steps are called by their do- targets
# and the dependencies are kept here.

vre_channel_RESULTS = $(call results,vre_channel)
vre_top_RESULTS = $(call results,vre_top)
# The database that each level's final report takes as filled. Both levels
# end on a hold repair on the shift-mode constraints (flow/shift_hold.tcl).
# The partition reaches it through a hold strip (flow/hold_strip.tcl) on its
# ECO's database, the top through a closure round (flow/closure.tcl), a
# last setup sizing (flow/sizing.tcl) and a final setup and hold repair on
# the routed database (flow/final_repair.tcl).
vre_channel_FILLED = 5_7_shift
vre_top_FILLED = 5_7_shift
vre_channel_SHIFT_SOURCE = 5_5_hold
vre_top_SHIFT_SOURCE = 5_6_repair
FLOW_SCRIPTS = flow/util.tcl flow/tracks.tcl flow/fastroute.tcl flow/rows.tcl
PLACE_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized

define LEVEL_STAGES
$(1)_SDC ?= constraints/$(1).flow.sdc

$$($(1)_RESULTS)/1_synth.odb: build/$(1)/synth/scan.v flow/$(1)/config.mk $$($(1)_SDC) constraints/$(1).func.sdc
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth

$$($(1)_RESULTS)/3_4_place_resized.odb: $$($(1)_RESULTS)/2_floorplan.odb flow/connect_supplies.tcl \
    flow/post_global_place.tcl flow/gate_place.tcl flow/sram_registers.tcl flow/scan_stitch.tcl flow/tie_share.tcl flow/resize.tcl \
    flow/buffer_chains.tcl flow/recover.tcl
	$$(call orfs,$(1)) $(PLACE_STEPS)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_4_place_resized.odb
	$$(call orfs,$(1)) do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb flow/cts_repair.tcl flow/clock_balance.tcl
	$$(call orfs,$(1)) do-cts

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb flow/fastroute.tcl $$(wildcard flow/$(1)/antenna*.tcl) flow/antenna_margin.tcl
	$$(call orfs,$(1)) do-5_1_grt

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO on the routed database (flow/eco.tcl) gives the final report its
# filled database.
$$($(1)_RESULTS)/5_4_eco.odb: $$($(1)_RESULTS)/5_route.odb flow/eco.tcl flow/eco_procs.tcl flow/clock_balance.tcl
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# Each hold cell's shift-mode hold, which the hold strip after the ECO reads
# beside the functional mode's.
$$($(1)_RESULTS)/5_4_hold_shift.txt: $$($(1)_RESULTS)/5_4_eco.odb flow/hold_scan.tcl flow/eco_procs.tcl \
    constraints/$(1).scan.sdc
	cp constraints/$(1).scan.sdc $$($(1)_RESULTS)/5_4_shift_mode.sdc
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/hold_scan.tcl RUN_LOG_NAME_STEM=5_4_hold_shift

# The stage reads sign-off's shift-mode constraints in place of the flow's.
$$($(1)_RESULTS)/5_7_shift.odb: $$($(1)_RESULTS)/$$($(1)_SHIFT_SOURCE).odb flow/shift_hold.tcl \
    flow/eco_procs.tcl flow/clock_balance.tcl constraints/$(1).scan.sdc
	cp constraints/$(1).scan.sdc $$($(1)_RESULTS)/5_7_shift_mode.sdc
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/shift_hold.tcl RUN_LOG_NAME_STEM=5_7_shift \
	  SHIFT_SOURCE=$$($(1)_SHIFT_SOURCE)

$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/$$($(1)_FILLED).odb
	cp $$($(1)_RESULTS)/$$($(1)_FILLED).odb $$($(1)_RESULTS)/6_1_fill.odb
	cp $$($(1)_RESULTS)/5_route.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	$$(call orfs,$(1)) do-6_final.sdc do-6_report

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$(call orfs,$(1)) do-gds

$$($(1)_RESULTS)/placed_checks.txt: $$($(1)_RESULTS)/3_4_place_resized.odb flow/check_placed.tcl
	$$(call orfs,$(1)) run RUN_SCRIPT=flow/check_placed.tcl RUN_LOG_NAME_STEM=3_9_placed_checks
	cp build/$(1)/logs/ihp-sg13g2/$(1)/base/3_9_placed_checks.log $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-shift $(1)-final
$(1)-synth: $$($(1)_RESULTS)/1_synth.odb
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/placed_checks.txt
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-eco: $$($(1)_RESULTS)/5_4_eco.odb
$(1)-shift: $$($(1)_RESULTS)/5_7_shift.odb
$(1)-final: $$($(1)_RESULTS)/6_final.gds
endef
$(foreach level,vre_channel vre_top,$(eval $(call LEVEL_STAGES,$(level))))

$(vre_channel_RESULTS)/2_floorplan.odb: $(vre_channel_RESULTS)/1_synth.odb $(wildcard flow/vre_channel/*) $(FLOW_SCRIPTS)
	$(call orfs,vre_channel) do-floorplan

# HOLD STRIP IN THE PARTITION
$(vre_channel_RESULTS)/5_5_hold.odb: $(vre_channel_RESULTS)/5_4_eco.odb $(vre_channel_RESULTS)/5_4_hold_shift.txt \
    flow/hold_strip.tcl flow/eco_procs.tcl constraints/vre_channel.func.sdc
	cp constraints/vre_channel.func.sdc $(vre_channel_RESULTS)/5_5_func_mode.sdc
	$(call orfs,vre_channel) run RUN_SCRIPT=flow/hold_strip.tcl RUN_LOG_NAME_STEM=5_5_hold

.PHONY: vre_channel-hold
vre_channel-hold: $(vre_channel_RESULTS)/5_5_hold.odb

# CLOSURE ROUND AT THE TOP
$(vre_top_RESULTS)/5_5_closure.odb: $(vre_top_RESULTS)/5_4_eco.odb $(vre_top_RESULTS)/5_4_hold_shift.txt \
    flow/closure.tcl flow/eco_procs.tcl flow/clock_balance.tcl
	$(call orfs,vre_top) run RUN_SCRIPT=flow/closure.tcl RUN_LOG_NAME_STEM=5_5_closure

.PHONY: vre_top-closure
vre_top-closure: $(vre_top_RESULTS)/5_5_closure.odb

$(vre_top_RESULTS)/5_6_sizing.odb: $(vre_top_RESULTS)/5_5_closure.odb flow/sizing.tcl flow/eco_procs.tcl flow/clock_balance.tcl
	$(call orfs,vre_top) run RUN_SCRIPT=flow/sizing.tcl RUN_LOG_NAME_STEM=5_6_sizing

.PHONY: vre_top-sizing
vre_top-sizing: $(vre_top_RESULTS)/5_6_sizing.odb

$(vre_top_RESULTS)/5_6_repair.odb: $(vre_top_RESULTS)/5_6_sizing.odb flow/final_repair.tcl flow/eco_procs.tcl flow/clock_balance.tcl
	$(call orfs,vre_top) run RUN_SCRIPT=flow/final_repair.tcl RUN_LOG_NAME_STEM=5_6_repair

.PHONY: vre_top-final-repair
vre_top-final-repair: $(vre_top_RESULTS)/5_6_repair.odb


# ABSTRACTS
# Each corner's timing view is written in a session of its own, since with
# both corners loaded the fast view takes the slow clock-to-output.
# The views are written from the flow's constraints without their driving
# cells: write_timing_model counts the delay of a port's driving cell into
# every arc, and the buffer that the constraints put on core_clk takes
# 0.39 ns to drive the partition's clock input (0.307 pF) at the slow corner.
# That made req_ready's setup arc 0.385 ns where the partition's own timing
# gives 0.723, and its hold arc 0.687 where it gives 0.349, while the top
# drives the pin's capacitance itself. The copy of the database, its
# constraints and its extraction are named <stage>_views for the flow's
# abstract script, which takes the constraints and SPEF of the stage's name.
# Each view reads the extraction with its corner's capacitance, as sign-off
# scales it (1.12 slow, 0.88 fast): on the nominal one, flat timing of run
# T12 found req_ready 0.18 ns later inside the partitions at the slow corner
# than the top had been told.
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_SDC ?= $(ABSTRACT_SOURCE).sdc
PARTITION_VIEWS = $(addprefix $(vre_channel_RESULTS)/,vre_channel.lef vre_channel_slow.lib vre_channel_fast.lib)
view_spef = rm -f $(ABSTRACT_SOURCE)_views.spef; if [ -f $(ABSTRACT_SOURCE).spef ]; then \
  sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(1) PF/' $(ABSTRACT_SOURCE).spef > $(ABSTRACT_SOURCE)_views.spef \
  && grep -q '^\*C_UNIT $(1) PF$$' $(ABSTRACT_SOURCE)_views.spef; fi

# The antenna figures come from the routed partition. An abstract of an
# earlier stage, such as CI's from placement, goes without them, and the top
# then puts a diode beside every partition pin.
antenna_figures = ANTENNA_ODB=$(vre_channel_RESULTS)/$(ABSTRACT_SOURCE).odb ANTENNA_LEF=$(vre_channel_RESULTS)/vre_channel.lef \
  ANTENNA_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  openroad -python -no_init -exit flow/antenna_lef.py > $(vre_channel_RESULTS)/antenna_lef.log \
  && tail -1 $(vre_channel_RESULTS)/antenna_lef.log

$(PARTITION_VIEWS) &: $(vre_channel_RESULTS)/$(ABSTRACT_SOURCE).odb flow/antenna_lef.py
	cd $(vre_channel_RESULTS) && ln -sfn $(ABSTRACT_SOURCE).odb $(ABSTRACT_SOURCE)_views.odb \
	  && grep -c '^set_driving_cell ' $(ABSTRACT_SDC) \
	  && grep -v '^set_driving_cell ' $(ABSTRACT_SDC) > $(ABSTRACT_SOURCE)_views.sdc
	cd $(vre_channel_RESULTS) && $(call view_spef,1.12)
	$(call orfs,vre_channel) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)_views CORNERS=slow
	cd $(vre_channel_RESULTS) && $(call view_spef,0.88)
	$(call orfs,vre_channel) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)_views CORNERS=fast
	cd $(vre_channel_RESULTS) && $(call view_spef,1)
	$(call orfs,vre_channel) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)_views CORNERS=
	$(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(antenna_figures),echo "antenna_lef: no antenna figures, \
	  since $(ABSTRACT_SOURCE) is not the routed partition")

.PHONY: vre_channel-abstract
vre_channel-abstract: $(PARTITION_VIEWS)

# The macro placer stops on the top with MPL-0065 although every macro is
# fixed by then, so its step is passed over by a copy of the floorplan.
$(vre_top_RESULTS)/2_floorplan.odb: $(vre_top_RESULTS)/1_synth.odb $(PARTITION_VIEWS) $(wildcard flow/vre_top/*) $(FLOW_SCRIPTS)
	$(call orfs,vre_top) do-2_1_floorplan
	cp $(vre_top_RESULTS)/2_1_floorplan.odb $(vre_top_RESULTS)/2_2_floorplan_macro.odb
	$(call orfs,vre_top) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# FLOORPLAN CHECK
%-check-floorplan: build/%/synth/synth.v
	$(MAKE) --no-print-directory $*-place
	CHECK_LEVEL=$* CHECK_CONFIG=flow/$*/config.mk CHECK_START_ODB=$(call results,$*)/2_floorplan.odb \
	CHECK_ODB=$(call results,$*)/3_4_place_resized.odb \
	openroad -no_init -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl

# LAYOUT PICTURE
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(call results,vre_channel)/vre_channel.lef

%-image: build/%/synth/synth.v
	$(MAKE) --no-print-directory $(call results,$*)/3_4_place_resized.odb
	IMAGE_ODB=$(call results,$*)/3_4_place_resized.odb IMAGE_DEF=build/$*/placed.def \
	openroad -no_init -exit flow/write_def.tcl
	klayout -zz -r flow/layout_image.py -rd def_file=build/$*/placed.def -rd lefs="$(IMAGE_LEFS)" \
	  -rd layer_properties=$(PLATFORM_DIR)/sg13g2.lyp -rd image=runs/$*_placed.png -rd width=900 -rd height=900

# Routed pictures, as the flow's final report draws them.
%-routed-images: $$(call results,$$*)/6_final.odb
	convert build/$*/reports/ihp-sg13g2/$*/base/final_all.webp.png -resize 600x600 -colors 64 runs/$*_routed.png
	convert build/$*/reports/ihp-sg13g2/$*/base/final_congestion.webp.png -resize 600x600 -colors 64 \
	  runs/$*_congestion.png

# FINAL NETLISTS WITH DIODES
%/6_final_diodes.v: %/6_final.odb flow/write_netlist.tcl
	NETLIST_ODB=$< NETLIST_FILE=$@ openroad -no_init -exit flow/write_netlist.tcl > $@.log

# POST-LAYOUT CHECKS
include scripts/checks.mk
include scripts/power.mk
include scripts/antenna.mk
include scripts/electrical.mk
include scripts/clock_leaves.mk
include scripts/trace.mk

# SIGN-OFF
# Both levels from their sources to GDS, then the sign-off command on each
# level and the project's own post-layout checks. The partition's sign-off
# runs beside the top's flow. Every step after the layouts runs even if one
# before it failed, so that each figure is reported.
.PHONY: signoff handoff
# Each run writes its figures to runs/signoff.csv, whose record check fails
# on a figure that is not there.
SIGNOFF_FLAGS ?= --record
SIGNOFF_SIDE_CORES ?= 6
# The post-layout checks are independent, and three run at a time.
CHECK_JOBS ?= 3
SIGNOFF_LOGS = build/signoff_logs
signoff:
	$(MAKE) vre_channel-final
	$(MAKE) vre_channel-abstract
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/vre_channel.toml -j $(SIGNOFF_SIDE_CORES) $(SIGNOFF_FLAGS) --out build/signoff/vre_channel \
	  > $(SIGNOFF_LOGS)/vre_channel.log 2>&1 & channel=$$!; \
	$(MAKE) vre_top-final $(vre_channel_RESULTS)/6_final_diodes.v $(vre_top_RESULTS)/6_final_diodes.v \
	  || { wait $$channel; exit 1; }; \
	wait $$channel || status=1; tail -n 1 $(SIGNOFF_LOGS)/vre_channel.log; \
	signoff run signoff/vre_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/vre_top || status=1; \
	$(MAKE) -k -j $(CHECK_JOBS) checks test-own-checks || status=1; \
	$(MAKE) -k reports || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The views are taken from the final results and from sign-off's output of
# each level, so make signoff comes first. Nothing of the flow is built here,
# and a missing or empty input stops the target.
HANDOFF_DIR = build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORES ?= 4
vre_channel_SIGNOFF ?= build/signoff/vre_channel
vre_top_SIGNOFF ?= build/signoff/vre_top
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

handoff_inputs = $(addprefix $(call final,$(1))/,6_final.odb 6_final.gds 6_final.sdc) \
  $(addprefix $($(1)_SIGNOFF)/,layout/final.odb layout/final.def layout/final.v layout/final.pg.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$($(1)_SIGNOFF)/parasitics/$(lastword $(subst :, ,$(corner))).spef) \
  constraints/$(1).func.sdc constraints/$(1).scan.sdc $(PARTITION_VIEWS) $(vre_channel_RESULTS)/vre_channel_typ.lib

# Sign-off's netlists and extraction must come from the final database
# itself, or they would not match the views written from it.
define HANDOFF_LEVEL
for input in $(call handoff_inputs,$(1)); do \
  [ -s $$input ] || { echo "handoff: $$input is missing or empty"; exit 1; }; done
cmp -s $($(1)_SIGNOFF)/layout/final.odb $(call final,$(1))/6_final.odb \
  || { echo "handoff: $($(1)_SIGNOFF) was not run on $(call final,$(1))/6_final.odb"; exit 1; }
rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
cp $(call final,$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
cp $($(1)_SIGNOFF)/layout/final.v $(HANDOFF_DIR)/$(1)/$(1).v
cp $($(1)_SIGNOFF)/layout/final.pg.v $(HANDOFF_DIR)/$(1)/$(1).pg.v
for corner in $(HANDOFF_CORNERS); do \
  cp $($(1)_SIGNOFF)/parasitics/$${corner#*:}.spef $(HANDOFF_DIR)/$(1)/$(1)_$${corner%%:*}.spef; done
cp constraints/$(1).func.sdc constraints/$(1).scan.sdc $(HANDOFF_DIR)/$(1)/
python3 scripts/pin_order.py --table $(HANDOFF_DIR)/$(1)/$(1)_pins.csv $($(1)_SIGNOFF)/layout/final.def
endef

# The top's timing views are written as the partition's are (see ABSTRACTS),
# each corner on sign-off's extraction for that corner. The flow's
# configuration has no typical view of the partition, so it is named here.
# write_timing_model picks each clock's earliest and latest sink with the
# partitions' own insertion counted, but writes only the delay to the sink's
# pin. That gave core_clk a minimum above its maximum and each ch_rclkN only
# the wire to its partition. scripts/top_views.tcl takes the mean arrival at
# the top's own core_clk registers on the functional constraints, and
# scripts/top_views.py puts it on core_clk and cfg_clk and takes the clock
# tree paths off ch_rclkN, whose inputs are timed at the pin.
TOP_VIEWS = $(HANDOFF_WORK)/results/ihp-sg13g2/vre_top/base
TOP_TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $(vre_channel_RESULTS)/vre_channel_typ.lib

handoff:
	rm -rf $(HANDOFF_WORK) && mkdir -p $(TOP_VIEWS)
	$(call HANDOFF_LEVEL,vre_channel)
	cp $(PARTITION_VIEWS) $(vre_channel_RESULTS)/vre_channel_typ.lib $(HANDOFF_DIR)/vre_channel/
	$(call HANDOFF_LEVEL,vre_top)
	NETLIST_ODB=$(call final,vre_top)/6_final.odb LEF_FILE=$(HANDOFF_DIR)/vre_top/vre_top.lef \
	openroad -no_init -threads $(HANDOFF_CORES) -exit flow/write_lef.tcl > $(HANDOFF_WORK)/write_lef.log
# Antenna figures from the routed top. A port whose net reaches a partition
# pin also carries that pin's figures from the partition's LEF.
	ANTENNA_ODB=$(call final,vre_top)/6_final.odb ANTENNA_LEF=$(HANDOFF_DIR)/vre_top/vre_top.lef \
	ANTENNA_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef ANTENNA_BLOCK_LEFS=$(HANDOFF_DIR)/vre_channel/vre_channel.lef \
	openroad -python -no_init -exit flow/antenna_lef.py > $(HANDOFF_WORK)/antenna_lef.log \
	&& tail -1 $(HANDOFF_WORK)/antenna_lef.log
	ln -sfn $(abspath $(call final,vre_top))/6_final.odb $(TOP_VIEWS)/6_final_views.odb
	grep -c '^set_driving_cell ' $(call final,vre_top)/6_final.sdc
	grep -v '^set_driving_cell ' $(call final,vre_top)/6_final.sdc > $(TOP_VIEWS)/6_final_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  ln -sfn $(abspath $(vre_top_SIGNOFF))/parasitics/$${corner#*:}.spef $(TOP_VIEWS)/6_final_views.spef; \
	  $(call orfs,vre_top) do-generate_abstract WORK_HOME=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_CORES) \
	    ABSTRACT_SOURCE=6_final_views CORNERS=$${corner%%:*} TYP_LIB_FILES="$(TOP_TYP_LIBS)" \
	    > $(HANDOFF_WORK)/views_$${corner%%:*}.log; \
	  $(call orfs,vre_top) run RUN_SCRIPT=scripts/top_views.tcl RUN_LOG_NAME_STEM=insertion_$${corner%%:*} \
	    WORK_HOME=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_CORES) CORNERS=$${corner%%:*} TYP_LIB_FILES="$(TOP_TYP_LIBS)" \
	    INSERTION_ODB=$(call final,vre_top)/6_final.odb INSERTION_SDC=constraints/vre_top.func.sdc \
	    INSERTION_SPEF=$(vre_top_SIGNOFF)/parasitics/$${corner#*:}.spef \
	    INSERTION_FIGURES=$(HANDOFF_WORK)/insertion_$${corner%%:*}.json > $(HANDOFF_WORK)/insertion_$${corner%%:*}.log; \
	  python3 scripts/top_views.py edit --corner $${corner%%:*} --figures $(HANDOFF_WORK)/insertion_$${corner%%:*}.json \
	    $(TOP_VIEWS)/vre_top_$${corner%%:*}.lib $(HANDOFF_DIR)/vre_top/vre_top_$${corner%%:*}.lib; \
	done
	for level in vre_channel:TopMetal1 vre_top:TopMetal2; do for net in VDD VSS; do \
	  sed -n "/^  PIN $$net$$/,/^  END $$net$$/p" $(HANDOFF_DIR)/$${level%%:*}/$${level%%:*}.lef \
	  | grep "LAYER $${level#*:} ;" > /dev/null || { echo "handoff: $${level%%:*}.lef has no $$net pin on $${level#*:}"; exit 1; }; \
	done; done
	if find $(HANDOFF_DIR)/vre_channel $(HANDOFF_DIR)/vre_top -type f -empty | grep .; then exit 1; fi
	ls -l $(HANDOFF_DIR)/vre_channel $(HANDOFF_DIR)/vre_top

# CONTINUOUS INTEGRATION
ci-flow: vre_channel-check-floorplan

# Function of both levels (port traces, bench and coverage), the partition
# through placement with its checks, the early sign-off run of each level and
# the checks on their bad inputs.
SIGNOFF_CORES ?= 12

.PHONY: ci ci-function ci-early
ci:
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ci-early ABSTRACT_SOURCE=3_4_place_resized ABSTRACT_SDC=2_floorplan.sdc
	$(MAKE) --no-print-directory test-checks

# The mutants run in each level's sign-off (make signoff) and not here: with
# the drain of up to 1.88 ms before every restore the bench's runs take about
# 1,460 s of processor time a level, and the mutant check runs each of them
# twice before its 50 mutants, about an hour a level on six threads (an
# estimate from a partial run), too long beside the rest of CI.
ci-function:
	$(MAKE) --no-print-directory check-port-trace
	signoff run signoff/vre_channel.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_vre_channel
	signoff run signoff/vre_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_vre_top

# CI stops the partition at placement, so the top's views come from there.
# ABSTRACT_SOURCE is given on the command line, where it also sets the
# views' prerequisite.
ci-early: vre_channel-abstract vre_top-synth
	signoff run signoff/vre_channel.toml --early $(call results,vre_channel)/3_4_place_resized.odb \
	  -j $(SIGNOFF_CORES) --out build/signoff/early_vre_channel
	signoff run signoff/vre_top.toml --early build/vre_top/synth/synth.v \
	  -j $(SIGNOFF_CORES) --out build/signoff/early_vre_top

# MODELS
.PHONY: model
model:
	$(MAKE) -C model

# CHECKS ON BAD INPUTS
# Each check must fail on its case in tests/cases. A run that passes, or
# fails for another reason, stops the target.
expect_failure = if $(1) > $(2) 2>&1; then echo "$(3) passed on a bad input"; exit 1; fi; \
  for item in $(4); do grep -q "FAIL $$item" $(2) || { echo "$(3) missed $$item"; exit 1; }; done

test-checks: $(vre_channel_RESULTS)/3_4_place_resized.odb
	mkdir -p build/tests
	PLACED_ODB=$(call results,vre_channel)/3_4_place_resized.odb BROKEN_ODB=build/tests/placed_broken.odb \
	openroad -no_init -exit tests/cases/placed_broken.tcl > build/tests/placed_broken.log
	$(call expect_failure,$(call orfs,vre_channel) run RUN_SCRIPT=flow/check_placed.tcl \
	  PLACED_ODB=build/tests/placed_broken.odb,build/tests/check_placed_broken.log,check_placed,macro supply)
	$(call expect_failure,$(call orfs,vre_channel) run RUN_SCRIPT=flow/check_placed.tcl \
	  SDC_FILE=tests/cases/placed_unmatched.sdc,build/tests/check_placed_sdc.log,check_placed,sdc check_setup)
	$(call expect_failure,CHECK_LEVEL=vre_channel CHECK_CONFIG=flow/vre_channel/config.mk \
	  CHECK_START_ODB=$(call results,vre_channel)/2_floorplan.odb CHECK_ODB=build/tests/placed_broken.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl,build/tests/check_floorplan_broken.log,check_floorplan,\
	  orientation_u_staging south_pins staging_position)
	$(call expect_failure,CHECK_LEVEL=vre_channel CHECK_CONFIG=tests/cases/floorplan_bad_layers.mk \
	  CHECK_START_ODB=$(call results,vre_channel)/2_floorplan.odb CHECK_ODB=$(call results,vre_channel)/3_4_place_resized.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl,build/tests/check_floorplan_settings.log,check_floorplan,\
	  routing_layers keep_out_u_elastic)
	echo "every check failed on its bad input"
