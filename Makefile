# Top-level targets. Results go under build/, which may be a link to a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/einbeck.toml
THREADS ?= 8

.PHONY: all test model-test cases bench early check-floorplan signoff help

all: place

include flow/flow.mk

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
