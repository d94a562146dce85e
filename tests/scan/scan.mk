# ============================================================================
# scan.mk
# Scan shift simulation targets
# ============================================================================

.PHONY: scan-sim scan-sim-fault-test

# Sign-off runs of each revision, engine then top. Revision C's top holds
# revision B's engine, and revisions D and E are built afresh at both levels.
SCAN_RUNS_A := gusto_engine gusto_dpi
SCAN_RUNS_B := gusto_engine-revb gusto_dpi-revb
SCAN_RUNS_C := gusto_engine-revb gusto_dpi-revc
SCAN_RUNS_D := gusto_engine-revd gusto_dpi-revd
SCAN_RUNS_E := gusto_engine-reve gusto_dpi-reve
CHECK_REVISION ?= A
SCAN_RUNS := $(SCAN_RUNS_$(CHECK_REVISION))

# ORFS netlists can stand in, e.g.
# SCAN_ENGINE_NETLIST=build/flow/gusto_engine/results/asap7/gusto_engine/base/6_final.v
SCAN_ENGINE_NETLIST ?= build/signoff/$(word 1,$(SCAN_RUNS))/layout/final.v
SCAN_TOP_NETLIST    ?= build/signoff/$(word 2,$(SCAN_RUNS))/layout/final.v

scan-sim:
	ENGINE_NETLIST=$(SCAN_ENGINE_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST) \
	  bash tests/scan/scan_shift.sh

scan-sim-fault-test:
	ENGINE_NETLIST=$(SCAN_ENGINE_NETLIST) TOP_NETLIST=$(SCAN_TOP_NETLIST) \
	  bash tests/scan/scan_fault_test.sh
