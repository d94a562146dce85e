# ============================================================================
# xsim.mk
# Four-state reset simulation targets
# ============================================================================

.PHONY: xsim xsim-fault-test xsim-edges

xsim:
	bash scripts/xsim.sh

xsim-fault-test:
	bash tests/xsim/fault_test.sh

# Revisions B and C are simulated from their patched sources.
xsim-edges: revb-rtl revc-rtl
	bash tests/xsim/edges.sh
