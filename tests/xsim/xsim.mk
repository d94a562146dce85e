# ============================================================================
# xsim.mk
# Four-state reset simulation targets
# ============================================================================

.PHONY: xsim xsim-fault-test

xsim:
	bash scripts/xsim.sh

xsim-fault-test:
	bash tests/xsim/fault_test.sh
