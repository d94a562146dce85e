# ============================================================================
# bench.mk
# Own bench checks and their fault directions
# ============================================================================

.PHONY: busy-status-test busy-status-faults table-gate-fault

# Revisions B and C are simulated from their patched RTL in build/.
busy-status-test: revb-rtl revc-rtl
	bash tests/bench/busy_status_faults.sh test

busy-status-faults: revb-rtl revc-rtl
	bash tests/bench/busy_status_faults.sh faults

# Revision D's bench against an automaton table on a gated clock
table-gate-fault:
	bash tests/bench/table_gate_fault.sh
