# POWER BY GROUP AND CLOCK GATING
# Both reports read sign-off's power outputs of a level and the final
# results. Neither builds them, so a missing input fails the target.
POWER_DIR ?= build/power
POWER_BUILD ?= build
SIGNOFF_DIR ?= build/signoff
CHANNEL_SIGNOFF ?= $(SIGNOFF_DIR)/vre_channel
TOP_SIGNOFF ?= $(SIGNOFF_DIR)/vre_top
power_final = $(POWER_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
power_signoff = $(if $(filter vre_top,$(1)),$(TOP_SIGNOFF),$(CHANNEL_SIGNOFF))

.PHONY: vre_channel-power-groups vre_top-power-groups vre_channel-clock-gating vre_top-clock-gating

# GROUPS
# The top counts each partition at the power of the partition's own sign-off
# run, as sign-off does.
vre_channel-power-groups vre_top-power-groups: %-power-groups:
	mkdir -p $(POWER_DIR)/$*
	CLASSES_ODB=$(call power_final,$*)/6_final.odb CLASSES_INSTANCES=$(POWER_DIR)/$*/classes.txt \
	openroad -no_init -no_splash -threads 1 -exit scripts/cell_classes.tcl > $(POWER_DIR)/$*/cell_classes.log \
	  || { tail -n 3 $(POWER_DIR)/$*/cell_classes.log; exit 1; }
	python3 scripts/power_report.py groups --level $* --classes $(POWER_DIR)/$*/classes.txt \
	  --instances $(call power_signoff,$*)/power/instances.tsv --report $(call power_signoff,$*)/report.json \
	  $(if $(filter vre_top,$*),--partition vre_channel=$(CHANNEL_SIGNOFF)/report.json) \
	  --table $(POWER_DIR)/$*/power_groups.txt

# CLOCK GATING
# The netlist is sign-off's own, whose pin names the activity uses.
vre_channel-clock-gating vre_top-clock-gating: %-clock-gating:
	mkdir -p $(POWER_DIR)/$*
	python3 scripts/power_report.py gating --level $* --netlist $(call power_signoff,$*)/layout/final.v \
	  $(if $(filter vre_top,$*),--block $(CHANNEL_SIGNOFF)/layout/final.v) \
	  --instances $(call power_signoff,$*)/power/instances.tsv \
	  --activity $(call power_signoff,$*)/activity/activity.tcl --table $(POWER_DIR)/$*/clock_gating.txt \
	  $(if $(filter vre_top,$*),--reasons scripts/vre_top_ungated.txt)

# WHOLE WORKLOAD RUN
# Sign-off's figure covers the streaming window of the workload run. The
# same run's power from its start to its end, after the directory flush, comes
# from a copy of the top's configuration without that window, run for power
# alone. The copy is written here and never committed.
WHOLE_RUN_CONFIG = $(POWER_DIR)/vre_top_whole_run.toml

vre_top-power-whole-run:
	mkdir -p $(POWER_DIR)
	grep -c '^from_ns = \|^to_ns = ' signoff/vre_top.toml
	grep -v '^from_ns = \|^to_ns = ' signoff/vre_top.toml > $(WHOLE_RUN_CONFIG)
	signoff run $(WHOLE_RUN_CONFIG) --only power -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/vre_top_whole_run \
	  > $(POWER_DIR)/vre_top_whole_run.log 2>&1 || { tail -n 5 $(POWER_DIR)/vre_top_whole_run.log; exit 1; }
	grep -E "power|SIGNOFF" $(POWER_DIR)/vre_top_whole_run.log | tail -n 4
