METRICS_BUILD ?= build/metrics
METRICS_THREADS ?= 3
METRICS_FINAL ?= $(FLOW_FINAL_RESULTS)/6_final.odb
METRICS_PLACED ?= build/flow/orfs/results/ihp-sg13g2/einbeck/base/3_place.odb

# The final database is measured once it exists, and the placed one until then.
METRICS_SOURCE ?= $(if $(wildcard $(METRICS_FINAL)),$(METRICS_FINAL),$(METRICS_PLACED))
METRICS_STAGE ?= $(if $(wildcard $(METRICS_FINAL)),final,placed)
METRICS_ODB := $(METRICS_BUILD)/$(METRICS_STAGE).odb

METRICS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
METRICS_LIBS = $(METRICS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(METRICS_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(METRICS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
	$(METRICS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib
METRICS_POWER = python3 scripts/power.py --stage $(METRICS_STAGE) --work $(METRICS_BUILD)/power \
	--threads $(METRICS_THREADS)

METRICS_CHECKS = metrics-reset metrics-utilization metrics-clock-gating metrics-clock-latency metrics-power \
	metrics-macro-enable metrics-ir-bist

.PHONY: metrics metrics-fails $(METRICS_CHECKS) $(addsuffix -fails,$(METRICS_CHECKS)) metrics-macro-power-fails \
	metrics-power-table

# Every check runs, and the target fails at the end if any of them did.
metrics:
	@passed=0; failed=0; \
	for check in $(METRICS_CHECKS); do \
		if $(SUBMAKE) $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "$$check failed"; fi; \
	done; \
	echo "metrics: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

metrics-fails: $(addsuffix -fails,$(METRICS_CHECKS)) metrics-macro-power-fails

# DATABASE
# The flow may rebuild its database while the checks run, so they measure a copy.
$(METRICS_ODB): $(METRICS_SOURCE)
	@mkdir -p $(METRICS_BUILD)
	cp $(METRICS_SOURCE) $@
	@{ echo -n "copied $(METRICS_SOURCE) at commit $$(git rev-parse --short HEAD)"; \
		git diff --quiet HEAD || echo -n " with local changes"; echo; } | tee $(METRICS_BUILD)/$(METRICS_STAGE).source

$(METRICS_SOURCE):
	@echo "no database $@: run the flow first"
	@exit 1

# RESET SIMULATION
metrics-reset:
	python3 scripts/reset_sim.py --work $(METRICS_BUILD)/reset

# A copy of the RTL whose STATUS register has lost its reset must fail on that register and on bist_done.
metrics-reset-fails:
	@rm -rf $(METRICS_BUILD)/reset_bad && mkdir -p $(METRICS_BUILD)/reset_bad/source/rtl
	@cp design.json $(METRICS_BUILD)/reset_bad/source/ && cp rtl/*.sv $(METRICS_BUILD)/reset_bad/source/rtl/
	@sed -f tests/cases/reset_sim_bad.sed rtl/spi_regs.sv > $(METRICS_BUILD)/reset_bad/source/rtl/spi_regs.sv
	@! cmp -s rtl/spi_regs.sv $(METRICS_BUILD)/reset_bad/source/rtl/spi_regs.sv \
		|| { echo "tests/cases/reset_sim_bad.sed changed nothing in rtl/spi_regs.sv"; exit 1; }
	@! python3 scripts/reset_sim.py --root $(METRICS_BUILD)/reset_bad/source --work $(METRICS_BUILD)/reset_bad/work \
		> $(METRICS_BUILD)/reset_bad.log 2>&1 \
		|| { cat $(METRICS_BUILD)/reset_bad.log; echo "the reset simulation passed a register without reset"; exit 1; }
	@grep -q "^X register u_core.u_spi_regs.status$$" $(METRICS_BUILD)/reset_bad.log \
		&& grep -q "^X output .* bist_done x$$" $(METRICS_BUILD)/reset_bad.log \
		|| { cat $(METRICS_BUILD)/reset_bad.log; echo "the reset simulation failed for another reason"; exit 1; }
	@echo "the reset simulation fails on STATUS without its reset, as it should"

# UTILIZATION
# The target holds for the placed database, which the outline was sized for. The tree and repair add cells later,
# so the final database's figure is given without a verdict.
METRICS_PLACED_ODB := $(METRICS_BUILD)/placed.odb

ifneq ($(METRICS_PLACED_ODB),$(METRICS_ODB))
$(METRICS_PLACED_ODB): $(METRICS_PLACED)
	@mkdir -p $(METRICS_BUILD)
	cp $(METRICS_PLACED) $@
endif

metrics-utilization: $(METRICS_PLACED_ODB) $(METRICS_ODB)
	openroad -python -exit -no_splash scripts/utilization.py --odb $(METRICS_PLACED_ODB)
	$(if $(filter final,$(METRICS_STAGE)),openroad -python -exit -no_splash scripts/utilization.py --odb $(METRICS_ODB) \
		--report-only)

metrics-utilization-fails: $(METRICS_PLACED_ODB)
	IN=$(METRICS_PLACED_ODB) OUT=$(METRICS_BUILD)/utilization_bad.odb \
		openroad -no_splash -no_init -exit tests/cases/utilization_bad.tcl
	@! openroad -python -exit -no_splash scripts/utilization.py --odb $(METRICS_BUILD)/utilization_bad.odb \
		> $(METRICS_BUILD)/utilization_bad.log 2>&1 \
		|| { cat $(METRICS_BUILD)/utilization_bad.log; echo "utilization passed a database over the target"; exit 1; }
	@grep -q "^FAIL utilization: .* outside macros and halos, at most" $(METRICS_BUILD)/utilization_bad.log \
		|| { cat $(METRICS_BUILD)/utilization_bad.log; echo "utilization failed for another reason"; exit 1; }
	@echo "utilization fails on a database with its buffers sized up, as it should"

# CLOCK GATING
METRICS_GATING = LIBS="$(METRICS_LIBS)" openroad -no_splash -no_init -exit scripts/clock_gating.tcl

metrics-clock-gating: $(METRICS_ODB)
	ODB=$(METRICS_ODB) $(METRICS_GATING)

metrics-clock-gating-fails: $(METRICS_ODB)
	IN=$(METRICS_ODB) OUT=$(METRICS_BUILD)/clock_gating_bad.odb \
		openroad -no_splash -no_init -exit tests/cases/clock_gating_bad.tcl
	@! ODB=$(METRICS_BUILD)/clock_gating_bad.odb $(METRICS_GATING) > $(METRICS_BUILD)/clock_gating_bad.log 2>&1 \
		|| { cat $(METRICS_BUILD)/clock_gating_bad.log; echo "clock gating passed a database without gates"; exit 1; }
	@grep -q "^FAIL clock gating: 0.00% of flops behind a clock gate" $(METRICS_BUILD)/clock_gating_bad.log \
		|| { cat $(METRICS_BUILD)/clock_gating_bad.log; echo "clock gating failed for another reason"; exit 1; }
	@echo "clock gating fails on a database with its gates bypassed, as it should"

# CLOCK LATENCY
METRICS_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(METRICS_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(METRICS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(METRICS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
METRICS_LATENCY = LIBS="$(METRICS_SLOW_LIBS)" SDC=constraints/func.sdc \
	RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	openroad -no_splash -no_init -exit scripts/clock_latency.tcl

metrics-clock-latency: $(METRICS_ODB)
	ODB=$(METRICS_ODB) $(METRICS_LATENCY)

metrics-clock-latency-fails: $(METRICS_ODB)
	IN=$(METRICS_ODB) OUT=$(METRICS_BUILD)/clock_latency_bad.odb \
		openroad -no_splash -no_init -exit tests/cases/clock_latency_bad.tcl
	@! ODB=$(METRICS_BUILD)/clock_latency_bad.odb $(METRICS_LATENCY) > $(METRICS_BUILD)/clock_latency_bad.log 2>&1 \
		|| { cat $(METRICS_BUILD)/clock_latency_bad.log; echo "clock latency passed a register clocked late"; exit 1; }
	@grep -q "^FAIL clock latency: spread .* at most" $(METRICS_BUILD)/clock_latency_bad.log \
		|| { cat $(METRICS_BUILD)/clock_latency_bad.log; echo "clock latency failed for another reason"; exit 1; }
	@echo "clock latency fails on a register clocked through eight more buffers, as it should"

# POWER
metrics-power: $(METRICS_ODB)
	$(METRICS_POWER) --odb $(METRICS_ODB)

# The idle figure taken from the full-load run must miss its target. The simulations are shared with metrics-power.
metrics-power-fails: $(METRICS_ODB)
	@! $(METRICS_POWER) --odb $(METRICS_ODB) --scenarios tests/cases/power_bad.json \
		> $(METRICS_BUILD)/power_bad.log 2>&1 \
		|| { cat $(METRICS_BUILD)/power_bad.log; echo "power passed an idle run at full load"; exit 1; }
	@grep -q "^FAIL power idle cells: standard-cell power is 100.0% of full load's" $(METRICS_BUILD)/power_bad.log \
		|| { cat $(METRICS_BUILD)/power_bad.log; echo "power failed for another reason"; exit 1; }
	@echo "power fails on an idle run at full load, as it should"

# SRAM POWER
# metrics-power counts the SRAM power from each macro's accesses with scripts/macro_power.py. A trace in which the
# vector store's write enable is unknown at a clock edge must fail. It needs no database.
metrics-macro-power-fails:
	@mkdir -p $(METRICS_BUILD)
	@! python3 scripts/macro_power.py --vcd tests/cases/macro_power_bad.vcd \
		--macro u_store=RM_IHPSG13_1P_512x16_c2_bm_bist > $(METRICS_BUILD)/macro_power_bad.log 2>&1 \
		|| { cat $(METRICS_BUILD)/macro_power_bad.log; echo "macro power passed a trace with an unknown enable"; exit 1; }
	@grep -q "^FAIL macro power: u_store: 1 rising edges of its clocks find an enable unknown" \
		$(METRICS_BUILD)/macro_power_bad.log \
		|| { cat $(METRICS_BUILD)/macro_power_bad.log; echo "macro power failed for another reason"; exit 1; }
	@echo "macro power fails on a trace with an unknown enable, as it should"

# POWER TABLES
# doc/power.rst takes its tables from the summary that metrics-power wrote. POWER_RUN names the flow run whose
# database was measured, as runs/ records it.
metrics-power-table:
	$(if $(POWER_RUN),,$(error POWER_RUN must name the flow run of the measured database))
	python3 scripts/power_table.py --summary $(METRICS_BUILD)/power/summary.json --run $(POWER_RUN)

# MACRO ENABLE DUTY
metrics-macro-enable: $(METRICS_ODB)
	$(METRICS_POWER) --odb $(METRICS_ODB) --simulate-only
	python3 scripts/macro_enable.py --work $(METRICS_BUILD)/power

# The full-load run, in which every bank is read, taken as the pass-through run must fail.
metrics-macro-enable-fails: $(METRICS_ODB)
	$(METRICS_POWER) --odb $(METRICS_ODB) --scenarios tests/cases/macro_enable_bad.json --simulate-only
	@! python3 scripts/macro_enable.py --work $(METRICS_BUILD)/power \
		--scenarios tests/cases/macro_enable_bad.json > $(METRICS_BUILD)/macro_enable_bad.log 2>&1 \
		|| { cat $(METRICS_BUILD)/macro_enable_bad.log; echo "macro enable passed the full-load run"; exit 1; }
	@grep -q "^FAIL macro enable: the busiest line-buffer macro is enabled in" $(METRICS_BUILD)/macro_enable_bad.log \
		|| { cat $(METRICS_BUILD)/macro_enable_bad.log; echo "macro enable failed for another reason"; exit 1; }
	@echo "macro enable fails on the full-load run, as it should"

# STATIC IR DROP WITH BIST
# The BIST run needs the clock tree, so the clock-tree database is measured until the final one exists.
METRICS_CTS ?= build/flow/orfs/results/ihp-sg13g2/einbeck/base/4_cts.odb
METRICS_IR_STAGE ?= $(if $(wildcard $(METRICS_FINAL)),final,cts)
METRICS_IR_ODB := $(METRICS_BUILD)/$(METRICS_IR_STAGE).odb
METRICS_IR_BIST = python3 scripts/ir_bist.py --stage $(METRICS_IR_STAGE) --work $(METRICS_BUILD)/ir_bist \
	--threads $(METRICS_THREADS)

ifeq ($(METRICS_IR_STAGE),cts)
$(METRICS_IR_ODB): $(METRICS_CTS)
	@mkdir -p $(METRICS_BUILD)
	cp $(METRICS_CTS) $@

$(METRICS_CTS):
	@echo "no database $@: run the flow first"
	@exit 1
endif

metrics-ir-bist: $(METRICS_IR_ODB)
	$(METRICS_IR_BIST) --odb $(METRICS_IR_ODB)

# A grid fed at one point of a Metal1 row rail on each net must miss the limit. The simulations and instance
# powers are shared with metrics-ir-bist.
metrics-ir-bist-fails: $(METRICS_IR_ODB)
	@! $(METRICS_IR_BIST) --odb $(METRICS_IR_ODB) --sources tests/cases/ir_bist_bad.toml \
		> $(METRICS_BUILD)/ir_bist_bad.log 2>&1 \
		|| { cat $(METRICS_BUILD)/ir_bist_bad.log; echo "ir bist passed a grid fed at one row rail"; exit 1; }
	@grep -q "^FAIL ir bist VDD: worst static drop .*, at most 1.6%," $(METRICS_BUILD)/ir_bist_bad.log \
		&& grep -q "^FAIL ir bist VSS: worst static drop .*, at most 1.6%," $(METRICS_BUILD)/ir_bist_bad.log \
		|| { cat $(METRICS_BUILD)/ir_bist_bad.log; echo "ir bist failed for another reason"; exit 1; }
	@echo "ir bist fails on a grid fed at one row rail, as it should"

# DELAY CELLS
# A report, not a check: the delay cells of a database by the input that each delays (scripts/delay_cells.tcl).
DELAY_ODB ?= $(METRICS_SOURCE)
DELAY_REPORT ?= $(METRICS_BUILD)/delay_cells.txt
.PHONY: report-delay-cells
report-delay-cells:
	@mkdir -p $(dir $(DELAY_REPORT))
	DELAY_ODB=$(DELAY_ODB) DELAY_REPORT=$(DELAY_REPORT) openroad -no_splash -no_init -exit scripts/delay_cells.tcl
