# ============================================================================
# bench.mk
# Engine busy test and its fault directions
# ============================================================================

.PHONY: busy-status-test busy-status-faults

# Revisions B and C are simulated from their patched RTL in build/.
busy-status-test: revb-rtl revc-rtl
	bash tests/bench/busy_status_faults.sh test

busy-status-faults: revb-rtl revc-rtl
	bash tests/bench/busy_status_faults.sh faults
