# Top-level targets. Results go under build/, which may be a link to a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/einbeck.toml
THREADS ?= 8

# Sub-makes are started through this name rather than $(MAKE) itself, so that make -n prints their lines and runs
# nothing.
SUBMAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: all test model-test cases bench early check-floorplan signoff help

all: place

include flow/flow.mk
include scripts/metrics.mk
include scripts/handoff.mk

# VERIFICATION
cases:
	$(PYTHON) tests/cases/generate.py

model-test:
	$(PYTHON) -m pytest -q tests

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

test:
	bash scripts/ci_test.sh

# SIGN-OFF
# The whole design to GDS, the sign-off command over every check, then the project's own checks on the final
# database. Every part runs, and the target fails if any of them did.
SIGNOFF_OUT ?= build/signoff/final

# The sign-off command and the own checks only read the final database, so they run side by side; the own checks'
# lines go to a log that is printed when they end.
SIGNOFF_THREADS ?= $(THREADS)
OWN_CHECKS_LOG ?= build/signoff/own-checks.log
signoff: gds
	@mkdir -p $(dir $(OWN_CHECKS_LOG)); \
	( own=0; \
	  $(SUBMAKE) metrics || own=1; \
	  $(SUBMAKE) scan-check SCAN_ODB=$(FLOW_FINAL_RESULTS)/6_final.odb || own=1; \
	  $(SUBMAKE) drc-wells || own=1; \
	  $(SUBMAKE) drc-topmetal2 || own=1; \
	  exit $$own ) > $(OWN_CHECKS_LOG) 2>&1 & own_pid=$$!; \
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT) || status=1; \
	wait $$own_pid || { status=1; echo "own checks failed"; }; \
	echo "own checks (log $(OWN_CHECKS_LOG)):"; cat $(OWN_CHECKS_LOG); \
	exit $$status

# FLOW CHECKS
FLOW_LIBS = $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: flow-checks
flow-checks: place
	for mode in func shift bist; do \
		echo "flow checks, mode $$mode"; \
		ODB=$(FLOW_RESULTS)/3_place.odb SDC=constraints/$$mode.sdc LIBS="$(FLOW_LIBS)" \
		LOGS=$(FLOW_ABS)/orfs/logs/ihp-sg13g2/einbeck/base \
		openroad -exit -no_splash -no_init scripts/flow_checks.tcl || exit 1; \
	done
