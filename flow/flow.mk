FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
FLOW_THREADS ?= 4
# The die height follows the placed standard-cell area at 53% utilization outside macros and halos. 790,620 um2 is
# the area that the placement with scan reached (runs/place-scan.rst: 47.5% of 1.664 mm2 on the first 1900 um die),
# which gives the 1850 um die of the RTL freeze. An empty value gives the first 1900 um estimate.
FLOW_CELL_AREA ?= 790620

FLOW_ABS := $(abspath $(FLOW_BUILD))
FLOW_RESULTS := $(FLOW_ABS)/orfs/results/ihp-sg13g2/einbeck/base
FLOW_STAMPS := $(FLOW_ABS)/stamps
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_ABS)/orfs FLOW_BUILD=$(FLOW_ABS) DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(FLOW_THREADS)

FLOW_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_SYNTH_INPUTS = $(DESIGN_JSON) $(FLOW_RTL) flow/config.mk flow/synth.tcl constraints/flow.sdc constraints/einbeck.sdc
FLOW_FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.py flow/pad.tcl flow/macro_place.tcl flow/pdn.tcl flow/pad_straps.tcl \
	flow/make_tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl constraints/flow.sdc constraints/einbeck.sdc
FLOW_PLACE_INPUTS = flow/config.mk flow/fastroute.tcl flow/connect_supplies.tcl flow/scan_stitch.tcl

# A stage runs again only when the content of its inputs, its settings or the stage before it has changed. The stamp
# holds the inputs' hashes alone, without their names, so that it does not change with the checkout's path.
# $(1) stage, $(2) input files, $(3) stage before, $(4) database, $(5) commands
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(2) | cut -d " " -f 1; $(if $(3),cat $(FLOW_STAMPS)/$(3).sha;) echo '$(FLOW_THREADS) $(FLOW_CELL_AREA)'; } \
		| sha256sum > $(FLOW_STAMPS)/$(1).want
	@if cmp -s $(FLOW_STAMPS)/$(1).want $(FLOW_STAMPS)/$(1).sha && test -f $(4); then \
		echo "$(1): inputs unchanged, keeping $(4)"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1).sha && $(5) && mv $(FLOW_STAMPS)/$(1).want $(FLOW_STAMPS)/$(1).sha; \
	fi
endef

.PHONY: synth floorplan place flow-plan check-floorplan check-floorplan-fails flow-early scan-check scan-check-fails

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
	--odb $(PLACED_ODB) --chains $(FLOW_ABS)/scan/chains.json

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

# SCAN SHIFT
SCAN_ODB ?= $(PLACED_ODB)
SCAN_SHIFT = python3 scripts/scan_shift.py --odb $(SCAN_ODB) --chains $(FLOW_ABS)/scan/chains.json \
	--threads $(FLOW_THREADS)

scan-check: place
	$(SCAN_SHIFT) --work $(FLOW_ABS)/scan/shift

# With the scan input of the middle flop of chain core_3 tied to 0, the shift must fail on that chain alone.
scan-check-fails: place
	@! $(SCAN_SHIFT) --work $(FLOW_ABS)/scan/shift_cut --cut core_3 > $(FLOW_ABS)/scan/shift_cut.log 2>&1 \
		|| { cat $(FLOW_ABS)/scan/shift_cut.log; echo "the scan shift passed a cut chain"; exit 1; }
	@grep -q "^FAIL scan chain core_3:" $(FLOW_ABS)/scan/shift_cut.log \
		&& test $$(grep -c "^FAIL scan chain" $(FLOW_ABS)/scan/shift_cut.log) -eq 1 \
		|| { cat $(FLOW_ABS)/scan/shift_cut.log; echo "the scan shift failed for another reason"; exit 1; }
	@echo "the scan shift fails on chain core_3 cut in a copy of the netlist, as it should"

# EARLY SIGN-OFF
flow-early: place
	signoff run signoff/einbeck.toml --early $(PLACED_ODB) --out $(FLOW_ABS)/early

# CLOCK TREE, ROUTING AND FINISH
FLOW_CTS_INPUTS = flow/config.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_span.tcl flow/clock_balance.tcl \
	flow/hold_at_pins.tcl flow/sram_clock_buffers.tcl \
	constraints/flow.sdc constraints/einbeck.sdc
FLOW_GRT_INPUTS = flow/config.mk flow/fastroute.tcl flow/pre_global_route.tcl
FLOW_ROUTE_INPUTS = flow/config.mk
FLOW_FINISH_INPUTS = flow/config.mk
FLOW_ECO_INPUTS = flow/config.mk flow/eco.tcl flow/hold_at_pins.tcl flow/sram_clock_buffers.tcl flow/clock_fanout.tcl \
	flow/clock_downsize.tcl flow/vid_out_timing.tcl \
	constraints/func.sdc constraints/einbeck.sdc constraints/bist_enable.tcl
FLOW_ECO_RESULTS := $(FLOW_ABS)/orfs/results/ihp-sg13g2/einbeck/eco
FLOW_ECO_EXTRACTED_INPUTS = flow/config.mk flow/eco_extracted.tcl
FLOW_ECO_EXTRACTED_RESULTS := $(FLOW_ABS)/orfs/results/ihp-sg13g2/einbeck/eco_extracted
FLOW_ECO_FINAL_INPUTS = flow/config.mk flow/eco_final.tcl flow/eco_final_antenna.tcl
FLOW_ECO_FINAL_RESULTS := $(FLOW_ABS)/orfs/results/ihp-sg13g2/einbeck/eco_final
FLOW_ECO_CLOSE_INPUTS = flow/config.mk flow/eco_close.tcl flow/eco_final_antenna.tcl
FLOW_ECO_CLOSE_RESULTS := $(FLOW_ABS)/orfs/results/ihp-sg13g2/einbeck/eco_close
FLOW_ECO_TRIM_INPUTS = flow/config.mk flow/eco_trim.tcl
FLOW_ECO_TRIM_RESULTS := $(FLOW_ABS)/orfs/results/ihp-sg13g2/einbeck/eco_trim
FLOW_ECO_HOLD_INPUTS = flow/config.mk flow/eco_hold.tcl flow/eco_hold_extract.tcl flow/eco_hold_timing.tcl \
	constraints/func.sdc constraints/shift.sdc constraints/bist.sdc constraints/einbeck.sdc constraints/bist_enable.tcl
FLOW_ECO_HOLD_RESULTS := $(FLOW_ABS)/orfs/results/ihp-sg13g2/einbeck/eco_hold
FLOW_HOLD := $(FLOW_ABS)/hold
FLOW_FINAL_RESULTS := $(FLOW_ECO_HOLD_RESULTS)
CHIP_GDS := $(FLOW_FINAL_RESULTS)/einbeck.gds
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

.PHONY: cts grt route finish eco eco-extracted eco-final eco-close eco-trim eco-hold gds

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),place,$(FLOW_RESULTS)/4_cts.odb,\
		$(FLOW_ORFS) do-cts)

grt: cts
	$(call flow_stage,grt,$(FLOW_GRT_INPUTS),cts,$(FLOW_RESULTS)/5_1_grt.odb,\
		$(FLOW_ORFS) do-grt)

route: grt
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),grt,$(FLOW_RESULTS)/5_route.odb,\
		$(FLOW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

finish: route
	$(call flow_stage,finish,$(FLOW_FINISH_INPUTS),route,$(FLOW_RESULTS)/6_final.odb,\
		$(FLOW_ORFS) do-finish)

# The ECO repairs the routed database with placement estimates in a variant of its own, and the final report is made
# again there. Each round reads the round before's database, SDC and SPEF; only the last round merges a GDS.
eco: finish
	$(call flow_stage,eco,$(FLOW_ECO_INPUTS),finish,$(FLOW_ECO_RESULTS)/6_final.odb,\
		for corner in slow fast; do \
			CORNER=$$corner ODB=$(FLOW_RESULTS)/6_final.odb SPEF=$(FLOW_RESULTS)/6_final.spef \
			openroad -no_splash -exit flow/vid_out_timing.tcl | grep '^VID_OUT' || exit 1; \
		done > $(FLOW_ABS)/vid_out_timing.txt && \
		VID_OUT_TIMING=$(FLOW_ABS)/vid_out_timing.txt \
		ECO_SOURCE=$(FLOW_RESULTS) $(FLOW_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/eco.tcl) \
		RUN_LOG_NAME_STEM=5_4_eco run && $(FLOW_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report)

# A second round on the first one's extracted parasitics (variant eco_extracted): repair of slew, capacitance and
# setup, then hold delays sized per corner.
eco-extracted: eco
	$(call flow_stage,eco_extracted,$(FLOW_ECO_EXTRACTED_INPUTS),eco,$(FLOW_ECO_EXTRACTED_RESULTS)/6_final.odb,\
		ECO_SOURCE=$(FLOW_ECO_RESULTS) $(FLOW_ORFS) FLOW_VARIANT=eco_extracted \
		RUN_SCRIPT=$(abspath flow/eco_extracted.tcl) RUN_LOG_NAME_STEM=5_5_eco_extracted run && \
		$(FLOW_ORFS) FLOW_VARIANT=eco_extracted do-6_final.sdc do-6_report)

# A third round sizes cells in place on the second one's parasitics and puts hold delay beside the late pins.
eco-final: eco-extracted
	$(call flow_stage,eco_final,$(FLOW_ECO_FINAL_INPUTS),eco_extracted,$(FLOW_ECO_FINAL_RESULTS)/6_final.odb,\
		ECO_SOURCE=$(FLOW_ECO_EXTRACTED_RESULTS) $(FLOW_ORFS) FLOW_VARIANT=eco_final \
		RUN_SCRIPT=$(abspath flow/eco_final.tcl) RUN_LOG_NAME_STEM=5_6_eco_final run && \
		ECO_SOURCE=$(FLOW_ECO_EXTRACTED_RESULTS) $(FLOW_ORFS) FLOW_VARIANT=eco_final \
		RUN_SCRIPT=$(abspath flow/eco_final_antenna.tcl) RUN_LOG_NAME_STEM=5_6_eco_final_antenna run && \
		$(FLOW_ORFS) FLOW_VARIANT=eco_final do-6_final.sdc do-6_report)

# A fourth round repairs on each corner's extraction with sign-off's spread, balances the video port registers and
# gives its final database and GDS.
eco-close: eco-final
	$(call flow_stage,eco_close,$(FLOW_ECO_CLOSE_INPUTS),eco_final,$(FLOW_ECO_CLOSE_RESULTS)/6_final.odb,\
		ECO_SOURCE=$(FLOW_ECO_FINAL_RESULTS) $(FLOW_ORFS) FLOW_VARIANT=eco_close \
		RUN_SCRIPT=$(abspath flow/eco_close.tcl) RUN_LOG_NAME_STEM=5_7_eco_close run && \
		ECO_SOURCE=$(FLOW_ECO_FINAL_RESULTS) $(FLOW_ORFS) FLOW_VARIANT=eco_close \
		RUN_SCRIPT=$(abspath flow/eco_final_antenna.tcl) RUN_LOG_NAME_STEM=5_7_eco_close_antenna run && \
		$(FLOW_ORFS) FLOW_VARIANT=eco_close do-6_final.sdc do-6_report)

# A fifth round times all three corners on the routed wires, and mends hold and the scan chain ends' clocks there.
eco-trim: eco-close
	$(call flow_stage,eco_trim,$(FLOW_ECO_TRIM_INPUTS),eco_close,$(FLOW_ECO_TRIM_RESULTS)/6_final.odb,\
		ECO_SOURCE=$(FLOW_ECO_CLOSE_RESULTS) $(FLOW_ORFS) FLOW_VARIANT=eco_trim \
		RUN_SCRIPT=$(abspath flow/eco_trim.tcl) RUN_LOG_NAME_STEM=5_8_eco_trim run && \
		$(FLOW_ORFS) FLOW_VARIANT=eco_trim do-6_final.sdc do-6_report)

# Slack at every register and SRAM input as sign-off times it: its extraction, each mode's SDC and one corner's
# Liberty in each session. $(1) database, $(2) folder for the tables and logs.
HOLD_LIBS_slow = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
HOLD_LIBS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
HOLD_LIBS_fast = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib
HOLD_SESSIONS = $(if $(filter 1 2,$(FLOW_THREADS)),$(FLOW_THREADS),3)
hold_timing = rm -rf $(2) && mkdir -p $(2) && \
	ODB=$(1) RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules OUT=$(2) \
	openroad -exit -no_splash -no_init flow/eco_hold_extract.tcl > $(2)/extract.log 2>&1 && \
	for corner in slow typ fast; do for mode in func shift bist; do echo "$$mode $$corner"; done; done \
	| xargs -P $(HOLD_SESSIONS) -L 1 bash -c 'case $$1 in slow) libs="$(HOLD_LIBS_slow)";; \
		typ) libs="$(HOLD_LIBS_typ)";; fast) libs="$(HOLD_LIBS_fast)";; esac; \
		LIBS="$$libs" ODB=$(1) SPEF=$(2)/$$1.spef MODE=$$0 CORNER=$$1 OUT=$(2)/$$0_$$1.tsv \
		openroad -exit -no_splash -no_init flow/eco_hold_timing.tcl > $(2)/$$0_$$1.log 2>&1 \
		|| { tail -5 $(2)/$$0_$$1.log; exit 1; }' && \
	rm -f $(2)/*.spef && grep -h "^[a-z]* [a-z]* \(hold\|setup\):" $(2)/*.log | sort | tee $(2)/worst.txt

# A sixth round mends hold on the routed wires in two passes, each on sign-off's own timing of the database before
# it, and gives the final database and GDS.
eco-hold: eco-trim
	$(call flow_stage,eco_hold,$(FLOW_ECO_HOLD_INPUTS),eco_trim,$(FLOW_ECO_HOLD_RESULTS)/6_final.gds,\
		$(call hold_timing,$(FLOW_ECO_TRIM_RESULTS)/6_final.odb,$(FLOW_HOLD)/pass_1) && \
		ECO_ODB=$(FLOW_ECO_TRIM_RESULTS)/6_final.odb ECO_SDC=$(FLOW_ECO_TRIM_RESULTS)/6_final.sdc \
		HOLD_TIMING=$(FLOW_HOLD)/pass_1 HOLD_PASS=1 $(FLOW_ORFS) FLOW_VARIANT=eco_hold \
		RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=5_9_eco_hold_1 run && \
		$(call hold_timing,$(FLOW_ECO_HOLD_RESULTS)/6_1_fill.odb,$(FLOW_HOLD)/pass_2) && \
		ECO_ODB=$(FLOW_ECO_HOLD_RESULTS)/6_1_fill.odb ECO_SDC=$(FLOW_ECO_TRIM_RESULTS)/6_final.sdc \
		HOLD_TIMING=$(FLOW_HOLD)/pass_2 HOLD_PASS=2 $(FLOW_ORFS) FLOW_VARIANT=eco_hold \
		RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=5_9_eco_hold_2 run && \
		$(FLOW_ORFS) FLOW_VARIANT=eco_hold do-6_final.sdc do-6_report do-gds && \
		$(call hold_timing,$(FLOW_ECO_HOLD_RESULTS)/6_final.odb,$(FLOW_HOLD)/final))

# The fill's process pool hung once with 12 workers, and four served.
CHIP_GDS_THREADS = $(if $(filter 1 2 3,$(FLOW_THREADS)),$(FLOW_THREADS),4)

gds: eco-hold
	$(call flow_stage,gds,flow/chip_gds.py,eco_hold,$(CHIP_GDS),\
		$(KLAYOUT_KIT) -r flow/chip_gds.py -rd input=$(FLOW_FINAL_RESULTS)/6_final.gds -rd output=$(CHIP_GDS) \
		-rd plan=$(FLOW_ABS)/plan/floorplan.json -rd threads=$(CHIP_GDS_THREADS))

# WELL RULES ON THE REAL SRAM LAYOUT
# Sign-off checks the chip with each SRAM in a view without its taps, where the vector store's array wells read as
# nets of their own. The kit's well rules run here on the chip GDS as it will be made.
PYTHON_EXE ?= python3
WELLS_DRC = $(PYTHON_EXE) scripts/wells_drc.py --gds $(CHIP_GDS) --threads $(FLOW_THREADS)

.PHONY: drc-wells drc-wells-fails

drc-wells: gds
	$(WELLS_DRC) --work $(FLOW_ABS)/wells

# With the SRAMs' active area cleared in a clip around the vector store, its wells float and the check must fail.
drc-wells-fails: gds
	@! $(WELLS_DRC) --work $(FLOW_ABS)/wells_bad --case tests/cases/wells_bad.json > $(FLOW_ABS)/wells_bad.log 2>&1 \
		|| { cat $(FLOW_ABS)/wells_bad.log; echo "the well check passed floating SRAM wells"; exit 1; }
	@grep -q "^FAIL wells: [0-9]* well markers" $(FLOW_ABS)/wells_bad.log \
		|| { cat $(FLOW_ABS)/wells_bad.log; echo "the well check failed for another reason"; exit 1; }
	@echo "the well check fails on floating SRAM wells, as it should"

# WIDE-LINE SPACE ON TOPMETAL2
# The kit's deck writes TM2.bR in a form that finds no marker, so sign-off's drc does not report it; the rule is
# measured here on the chip GDS (scripts/topmetal2_drc.py).
TOPMETAL2_DRC = $(PYTHON_EXE) scripts/topmetal2_drc.py

.PHONY: drc-topmetal2 drc-topmetal2-cases

drc-topmetal2: gds
	$(TOPMETAL2_DRC) --gds $(CHIP_GDS)

# Two 10 um lines 2 um apart, as the core rings stood in release 1.4, and a wide line beside a narrow one must give
# two markers; the same lines 5 um apart, narrow lines and a short run must give none.
drc-topmetal2-cases:
	@mkdir -p $(FLOW_ABS)
	@! $(TOPMETAL2_DRC) --case tests/cases/topmetal2_bad.json > $(FLOW_ABS)/topmetal2_bad.log 2>&1 \
		|| { cat $(FLOW_ABS)/topmetal2_bad.log; echo "the TopMetal2 check passed lines 2 um apart"; exit 1; }
	@grep -q "^FAIL topmetal2: 2 markers of TM2.bR" $(FLOW_ABS)/topmetal2_bad.log \
		|| { cat $(FLOW_ABS)/topmetal2_bad.log; echo "the TopMetal2 check failed otherwise than with 2 markers"; exit 1; }
	@cat $(FLOW_ABS)/topmetal2_bad.log
	$(TOPMETAL2_DRC) --case tests/cases/topmetal2_good.json
	@echo "the TopMetal2 check fails on the bad case with its two markers and passes the good one, as it should"
