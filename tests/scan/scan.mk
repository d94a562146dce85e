# ============================================================================
# scan.mk
# Scan shift simulation targets
# ============================================================================

.PHONY: scan-sim scan-sim-fault-test

# ORFS netlists can stand in, e.g.
# SCAN_ENGINE_NETLIST=build/flow/gusto_engine/results/asap7/gusto_engine/base/6_final.v
SCAN_ENGINE_NETLIST ?= build/signoff/gusto_engine/layout/final.v
SCAN_TOP_NETLIST    ?= build/signoff/gusto_dpi/layout/final.v

scan-sim:
	ENGINE_NETLIST=$(SCAN_ENGINE_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST) \
	  bash tests/scan/scan_shift.sh

scan-sim-fault-test:
	ENGINE_NETLIST=$(SCAN_ENGINE_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST) \
	  bash tests/scan/scan_fault_test.sh
