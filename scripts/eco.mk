# ECO SOURCES
# Release 1.2 changes the top's cfg reset as a functional ECO on the routed
# 1.1 database. The frozen design's RTL and bench stay in rtl/ and tb/, so
# that make rebuilds the base from them; the ECO's changes are patches in
# eco/, applied to a copy. The ECO's sign-off configuration reads that copy
# through the design description that eco/design.py writes.
ECO_DIR = build/eco
ECO_SOURCES = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json

# Each folder is copied and patched on its own, so that a change of the
# bench does not synthesize the ECO again.
$(ECO_SOURCES)/%.applied: $$(wildcard %/*.sv) $$(wildcard eco/%.patch)
	rm -rf $(ECO_SOURCES)/$* && mkdir -p $(ECO_SOURCES)
	cp -r $* $(ECO_SOURCES)/
	if [ -f eco/$*.patch ]; then \
	  patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_SOURCES) < eco/$*.patch; fi
	touch $@

$(ECO_DESIGN): $(ECO_SOURCES)/rtl.applied $(ECO_SOURCES)/tb.applied design.json eco/design.py
	python3 eco/design.py design.json $(ECO_SOURCES) $@

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

# ECO SYNTHESIS
# The patched RTL is synthesized as the top's own RTL is, and the result is
# sign-off's reference for the ECO's equivalence check.
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(vre_top_SOURCES))

$(ECO_DIR)/synth/synth.v: $(ECO_SOURCES)/rtl.applied flow/synth.tcl
	mkdir -p $(@D)
	DESIGN_NAME=vre_top SYNTH_DIR=$(@D) SYNTH_SOURCES="$(ECO_RTL)" \
	SYNTH_PARAMS="$(vre_top_PARAMS)" SYNTH_BLACKBOXES="$(vre_top_BLACKBOXES)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_PERIOD_PS=7143 PLATFORM_DIR=$(PLATFORM_DIR) \
	yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	cat $(@D)/synth_cells.txt

# Registers that drive no named signal keep numbered names, which move
# with the RTL; they take the base's names (flow/eco_names.py).
$(ECO_DIR)/synth/synth_named.v: $(ECO_DIR)/synth/synth.v build/vre_top/synth/synth.v flow/eco_names.py \
    flow/eco_cones.py $(vre_channel_RESULTS)/vre_channel_slow.lib
	python3 flow/eco_names.py $(ECO_DIR)/synth/synth.v build/vre_top/synth/synth.v $(ECO_LIBERTY) $@

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/synth_named.v

# ECO STAGE
# The base is the top's final 1.1 database of this same build. The stage
# runs in the flow's eco variant, whose final report and GDS follow it as
# the base's follow its filled database.
ECO_RESULTS = build/vre_top/results/ihp-sg13g2/vre_top/eco
ECO_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib:$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib:$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib:$(vre_channel_RESULTS)/vre_channel_slow.lib
eco_orfs = $(call orfs,vre_top) FLOW_VARIANT=eco

$(ECO_RESULTS)/5_9_base.odb: $(vre_top_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(vre_top_RESULTS)/6_final.odb $@
	cp $(vre_top_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_9_base.sdc

ECO_STAGE_SCRIPTS = flow/eco_procs.tcl flow/eco_place.tcl flow/eco_route.tcl flow/eco_route_def.py flow/eco_stage.tcl

$(ECO_RESULTS)/5_9_eco.odb: $(ECO_RESULTS)/5_9_base.odb $(ECO_DIR)/synth/synth_named.v build/vre_top/synth/synth.v \
    flow/functional_eco.tcl flow/eco_cones.py $(ECO_STAGE_SCRIPTS) eco/registers.txt
	$(eco_orfs) run RUN_SCRIPT=flow/functional_eco.tcl RUN_LOG_NAME_STEM=5_9_eco \
	  ECO_NETLIST=$(ECO_DIR)/synth/synth_named.v ECO_BASE_NETLIST=build/vre_top/synth/synth.v \
	  ECO_LIBERTY=$(ECO_LIBERTY) ECO_REGISTERS=eco/registers.txt

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/5_9_eco.odb flow/eco_repair.tcl $(ECO_STAGE_SCRIPTS)
	$(eco_orfs) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_9_eco_repair

# The flow's final constraints are copied from the routed stage's.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(eco_orfs) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(eco_orfs) do-gds

.PHONY: vre_top-functional-eco
vre_top-functional-eco: $(ECO_RESULTS)/6_final.gds

# The ECO's routed top, as the flow's final report draws it, for the README.
.PHONY: vre_top-eco-routed-image
vre_top-eco-routed-image: $(ECO_RESULTS)/6_final.odb
	convert build/vre_top/reports/ihp-sg13g2/vre_top/eco/final_all.webp.png -resize 600x600 -colors 64 \
	  runs/vre_top_eco_routed.png
