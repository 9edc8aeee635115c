FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
FLOW_THREADS ?= 4
FLOW_CELL_AREA ?=

FLOW_ABS := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_ABS)/orfs/results/ihp-sg13g2/einbeck/base
FLOW_STAMPS := $(FLOW_ABS)/stamps
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_ABS)/orfs FLOW_BUILD=$(FLOW_ABS) DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(FLOW_THREADS)

FLOW_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_SYNTH_INPUTS = $(DESIGN_JSON) $(FLOW_RTL) flow/config.mk flow/synth.tcl constraints/flow.sdc constraints/einbeck.sdc
FLOW_FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.py flow/pad.tcl flow/macro_place.tcl flow/pdn.tcl flow/pad_straps.tcl \
	flow/make_tracks.tcl flow/fastroute.tcl constraints/flow.sdc constraints/einbeck.sdc
FLOW_PLACE_INPUTS = flow/config.mk flow/fastroute.tcl

# A stage runs again only when the content of its inputs, its settings or the stage before it has changed.
# $(1) stage, $(2) input files, $(3) stage before, $(4) database, $(5) commands
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(2); $(if $(3),cat $(FLOW_STAMPS)/$(3).sha;) echo '$(FLOW_THREADS) $(FLOW_CELL_AREA)'; } \
		| sha256sum > $(FLOW_STAMPS)/$(1).want
	@if cmp -s $(FLOW_STAMPS)/$(1).want $(FLOW_STAMPS)/$(1).sha && test -f $(4); then \
		echo "$(1): inputs unchanged, keeping $(4)"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1).sha && $(5) && mv $(FLOW_STAMPS)/$(1).want $(FLOW_STAMPS)/$(1).sha; \
	fi
endef

.PHONY: synth floorplan place flow-plan check-floorplan check-floorplan-fails flow-early

flow-plan:
	python3 flow/floorplan.py --out $(FLOW_ABS)/plan $(if $(FLOW_CELL_AREA),--cell-area $(FLOW_CELL_AREA))

synth: flow-plan
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing, so there is no RTL to synthesize"; exit 1; }
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),,$(FLOW_RESULTS)/1_synth.odb,\
		$(FLOW_ORFS) clean_synth && $(FLOW_ORFS) synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS) $(FLOW_ABS)/plan/floorplan.tcl,synth,$(FLOW_RESULTS)/2_floorplan.odb,\
		$(FLOW_ORFS) do-floorplan)

place: floorplan
	$(call flow_stage,place,$(FLOW_PLACE_INPUTS),floorplan,$(PLACED_ODB),\
		$(FLOW_ORFS) do-place)

# FLOORPLAN CHECK
FLOW_CHECK = openroad -python -exit -no_splash scripts/check_floorplan.py --plan $(FLOW_ABS)/plan/floorplan.json \
	--odb $(PLACED_ODB)

check-floorplan: place
	$(FLOW_CHECK) --settings flow/config.mk

# The bad settings must fail on exactly the items they break.
check-floorplan-fails: place
	@! $(FLOW_CHECK) --settings tests/cases/check_floorplan_bad.mk > $(FLOW_ABS)/check_floorplan_bad.log 2>&1 \
		|| { cat $(FLOW_ABS)/check_floorplan_bad.log; echo "check_floorplan passed a bad input"; exit 1; }
	@grep -q "FAIL routing layers" $(FLOW_ABS)/check_floorplan_bad.log \
		&& grep -q "FAIL scan chains" $(FLOW_ABS)/check_floorplan_bad.log \
		|| { cat $(FLOW_ABS)/check_floorplan_bad.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan fails on tests/cases/check_floorplan_bad.mk as it should"

# EARLY SIGN-OFF
flow-early: place
	signoff run signoff/einbeck.toml --early $(PLACED_ODB) --out $(FLOW_ABS)/early
