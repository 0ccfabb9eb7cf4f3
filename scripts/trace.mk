# PORT TRACES
# Every bench run of design.json traces the ports of vre_top at each rising
# edge of core_clk and cfg_clk. The references in tests/cases/port_traces
# come from the release 1.2 RTL, which has no clock gate of the top, with
# the later mends of the partition's reorder table and request port and the
# top's cmd_start wiring applied (PORT_TRACE_MENDS). The check compares every
# run of the current RTL with them edge for edge.
PORT_TRACE_DIR = build/trace
PORT_TRACE_BASE = fcec1b4
PORT_TRACE_MENDS = tests/trace/release_1_2_mends.patch
PORT_TRACE_FAULT ?= tests/cases/port_trace_d4_enable.patch
PORT_TRACE_FAULT_RUNS ?= workload coverage
PORT_TRACE_GATE_FAULT ?= tests/cases/port_trace_mask_gate_tied.patch
PORT_TRACE_GATE_TIED ?= dut.u_tracker.g_entry[0].u_mask_gate

.PHONY: port-traces check-port-trace test-port-trace
port-traces:
	rm -rf $(PORT_TRACE_DIR)/reference && mkdir -p $(PORT_TRACE_DIR)/reference
	git archive $(PORT_TRACE_BASE) rtl design.json | tar -x -C $(PORT_TRACE_DIR)/reference
	patch -s -p1 -d $(PORT_TRACE_DIR)/reference < $(PORT_TRACE_MENDS)
	python3 scripts/port_trace.py write --rtl $(PORT_TRACE_DIR)/reference/rtl \
	  --rtl-files $(PORT_TRACE_DIR)/reference/design.json \
	  --source "of release 1.2 (commit $(PORT_TRACE_BASE)) with $(PORT_TRACE_MENDS)" \
	  --build $(PORT_TRACE_DIR)/write

check-port-trace:
	python3 scripts/port_trace.py compare --build $(PORT_TRACE_DIR)/compare

# Each fault goes into a copy of rtl/. The check must find the ports of every
# run in PORT_TRACE_FAULT_RUNS differing on the first, and PORT_TRACE_GATE_TIED
# never seen low on the second, which leaves the ports as they are.
test-port-trace:
	rm -rf $(PORT_TRACE_DIR)/fault && mkdir -p $(PORT_TRACE_DIR)/fault
	cp -r rtl $(PORT_TRACE_DIR)/fault/rtl
	patch -s -p1 -d $(PORT_TRACE_DIR)/fault < $(PORT_TRACE_FAULT)
	$(call expect_failure,python3 scripts/port_trace.py compare --rtl $(PORT_TRACE_DIR)/fault/rtl \
	  --build $(PORT_TRACE_DIR)/fault,$(PORT_TRACE_DIR)/fault/compare.log,port_trace,\
	  $(foreach run,$(PORT_TRACE_FAULT_RUNS),port_trace\ $(run):\ ports\ differ))
	grep -E "^(PASS|FAIL)" $(PORT_TRACE_DIR)/fault/compare.log
	echo "port_trace failed on its bad input"
	rm -rf $(PORT_TRACE_DIR)/gate_fault && mkdir -p $(PORT_TRACE_DIR)/gate_fault
	cp -r rtl $(PORT_TRACE_DIR)/gate_fault/rtl
	patch -s -p1 -d $(PORT_TRACE_DIR)/gate_fault < $(PORT_TRACE_GATE_FAULT)
	$(call expect_failure,python3 scripts/port_trace.py compare --rtl $(PORT_TRACE_DIR)/gate_fault/rtl \
	  --build $(PORT_TRACE_DIR)/gate_fault,$(PORT_TRACE_DIR)/gate_fault/compare.log,port_trace,port_trace\ gates:)
	grep -F "never seen low ($(PORT_TRACE_GATE_TIED))" $(PORT_TRACE_DIR)/gate_fault/compare.log \
	  || { echo "port_trace missed $(PORT_TRACE_GATE_TIED) never seen low"; exit 1; }
	echo "port_trace gates failed on their bad input"
