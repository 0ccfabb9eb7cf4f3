# CLOCK LEAVES
# Every SRAM and partition clock pin of the top must come from its clock mux
# or port through buffers and inverters, never from below a clock gate.
.PHONY: vre_top-check-clock-leaves test-clock-leaves

vre_top-check-clock-leaves:
	mkdir -p $(CHECKS_DIR)/vre_top
	LEAF_ODB=$(top_final)/6_final.odb $(openroad_check) scripts/check_clock_leaves.tcl \
	  | tee $(CHECKS_DIR)/vre_top/clock_leaves.log

# The first SRAM's A_CLK behind a new clock gate, in a copy of the top.
test-clock-leaves:
	mkdir -p $(OWN_TESTS)
	CASE_ODB=$(top_final)/6_final.odb CASE_COPY=$(OWN_TESTS)/sram_clock_gated.odb \
	openroad -no_init -no_splash -exit tests/cases/sram_clock_gated.tcl > $(OWN_TESTS)/sram_clock_gated.log
	$(call expect_failure,LEAF_ODB=$(OWN_TESTS)/sram_clock_gated.odb $(openroad_check) scripts/check_clock_leaves.tcl,\
	  $(OWN_TESTS)/clock_leaves.log,check_clock_leaves,clock_leaf_u_directory_g_bank_0_u_bank_u_sram_u_macro_A_CLK)
	echo "check_clock_leaves failed on its bad input"
