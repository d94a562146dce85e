# ============================================================================
# Makefile
# Build, test and sign-off targets of gusto-dpi
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all cases cases-check model-test lint bench early ci signoff clean

all: bench

# ----------------------------------------------------------------------------
# Model and test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) tests/gen/make_cases.py

cases-check:
	$(PYTHON) tests/gen/make_cases.py --check

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# ----------------------------------------------------------------------------
# RTL and bench
# ----------------------------------------------------------------------------

RTL_FILES := $(shell $(PYTHON) scripts/design_files.py designs/gusto_dpi.json files)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Itb/models \
	  $(RTL_FILES) tb/models/*.sv --top-module gusto_dpi

bench:
	signoff run signoff/gusto_dpi.toml --only lock,design,bench

include tests/xsim/xsim.mk
include tests/scan/scan.mk

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/revb.mk
include flow/revc.mk
include flow/revd.mk
include flow/reve.mk
include flow/reve_checks.mk
include tests/bench/bench.mk
include tests/lockstep/lockstep.mk
include flow/handoff.mk
include formal/formal.mk

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------
.PHONY: flat-timing flat-timing-test

flat-timing:
	bash scripts/flat_timing.sh

flat-timing-test:
	bash tests/flow/flat_timing_faults.sh

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------

ci:
	FLOW_THREADS=$(THREADS) bash scripts/ci_steps.sh

signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf build/*
