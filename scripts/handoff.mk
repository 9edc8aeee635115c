HANDOFF_BUILD ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
HANDOFF_THREADS ?= 3
HANDOFF_SOURCE = $(FLOW_FINAL_RESULTS)/6_final.odb
HANDOFF_ODB := $(HANDOFF_BUILD)/source/6_final.odb
HANDOFF_CHAINS_REPORT = $(FLOW_ABS)/scan/chains.json

# CORNERS
# Each corner has its own Liberty, read alone in its own session. The kit's SRAMs have no -40 C view, so the fast
# corner takes their -55 C one.
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
# $(1) cells, $(2) pads, $(3) SRAMs
handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
	$(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
	$(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_KIT)/sg13g2_sram/lib/$(sram)_$(3).lib)
HANDOFF_LIBS_slow_1p08V_125C = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ_1p20V_25C = $(call handoff_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast_1p32V_m40C = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# PARASITICS
# The flow's extraction rules are nominal. The kit's max and min rule sets put capacitance 11 to 12% above and
# below them, so the slow corner takes 1.12 times the nominal capacitance and the fast corner 0.88 times, as
# sign-off does.
HANDOFF_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
HANDOFF_CAP_SCALE_slow_1p08V_125C := 1.12
HANDOFF_CAP_SCALE_typ_1p20V_25C := 1.0
HANDOFF_CAP_SCALE_fast_1p32V_m40C := 0.88

HANDOFF_MODES := func shift bist
HANDOFF_CONSTRAINTS := constraints/einbeck.sdc constraints/bist_enable.tcl

HANDOFF_VIEWS := $(HANDOFF_BUILD)/einbeck.gds $(HANDOFF_BUILD)/einbeck.lef $(HANDOFF_BUILD)/einbeck.v \
	$(HANDOFF_BUILD)/einbeck_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/einbeck_$(corner).spef $(HANDOFF_BUILD)/einbeck_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/constraints/$(mode).sdc $(HANDOFF_BUILD)/sdc/$(mode).sdc) \
	$(HANDOFF_BUILD)/einbeck_pins.csv $(HANDOFF_BUILD)/einbeck_chains.json

# A step's output goes to its log, and the log's end is shown when it fails. A failed step removes its target,
# which may be written in part.
# $(1) log name, $(2) command
handoff_run = @mkdir -p $(HANDOFF_BUILD)/logs; start=$$SECONDS; \
	{ $(2); } > $(HANDOFF_BUILD)/logs/$(1).log 2>&1 \
		|| { rm -f $@; tail -20 $(HANDOFF_BUILD)/logs/$(1).log; echo "$(1) failed, see $(HANDOFF_BUILD)/logs/$(1).log"; \
			exit 1; }; \
	echo "$(1): $$((SECONDS - start)) s"

.PHONY: handoff handoff-views handoff-pin-doc handoff-pins-fails handoff-chains-fails handoff-scan

handoff:
	@start=$$SECONDS; \
	$(SUBMAKE) -j $(HANDOFF_THREADS) handoff-views \
		&& echo "handoff: $(HANDOFF_BUILD) written in $$((SECONDS - start)) s"

# The committed pin table must be the one of the database handed off.
handoff-views: $(HANDOFF_VIEWS)
	@cmp -s $(HANDOFF_BUILD)/pin_list.rst doc/pin_list.rst \
		|| { diff $(HANDOFF_BUILD)/pin_list.rst doc/pin_list.rst | head -20; \
			echo "doc/pin_list.rst is not the pin list of $(HANDOFF_SOURCE): run make handoff-pin-doc"; exit 1; }
	@cd $(HANDOFF_BUILD) && sha256sum $(patsubst $(HANDOFF_BUILD)/%,%,$(HANDOFF_VIEWS)) source/source.txt > manifest.sha256
	@echo "handoff: $(words $(HANDOFF_VIEWS)) files listed in $(HANDOFF_BUILD)/manifest.sha256"

# SOURCE
# The flow may rebuild its database meanwhile, so every view is made from one copy.
$(HANDOFF_ODB): $(wildcard $(HANDOFF_SOURCE))
	@test -f "$(HANDOFF_SOURCE)" || { echo "no database $(HANDOFF_SOURCE): run make gds first"; exit 1; }
	@mkdir -p $(dir $@)
	cp $(HANDOFF_SOURCE) $@
	@{ echo -n "$(HANDOFF_SOURCE) at commit $$(git rev-parse --short HEAD)"; \
		git diff --quiet HEAD || echo -n " with local changes"; echo; } > $(dir $@)source.txt

$(HANDOFF_BUILD)/einbeck.gds: $(wildcard $(CHIP_GDS))
	@test -f "$(CHIP_GDS)" || { echo "no chip GDS $(CHIP_GDS): run make gds first"; exit 1; }
	@mkdir -p $(dir $@)
	cp $(CHIP_GDS) $@

# ABSTRACT AND NETLISTS
$(HANDOFF_BUILD)/einbeck.lef $(HANDOFF_BUILD)/einbeck.v $(HANDOFF_BUILD)/einbeck_pg.v &: $(HANDOFF_ODB) \
		scripts/handoff_abstract.tcl
	$(call handoff_run,abstract,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_BUILD)/einbeck.lef \
		HANDOFF_NETLIST=$(HANDOFF_BUILD)/einbeck.v HANDOFF_NETLIST_PG=$(HANDOFF_BUILD)/einbeck_pg.v \
		openroad -no_splash -no_init -exit scripts/handoff_abstract.tcl)

# PARASITICS AND TIMING MODELS
$(HANDOFF_BUILD)/einbeck_%.spef: $(HANDOFF_ODB) scripts/handoff_parasitics.tcl
	$(call handoff_run,parasitics_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RULES=$(HANDOFF_RULES) \
		HANDOFF_CAP_SCALE=$(HANDOFF_CAP_SCALE_$*) HANDOFF_SPEF=$@ \
		openroad -no_splash -no_init -exit scripts/handoff_parasitics.tcl)

# The model is written in the functional mode.
$(HANDOFF_BUILD)/einbeck_%.lib: $(HANDOFF_BUILD)/einbeck_%.spef $(HANDOFF_ODB) scripts/handoff_timing_model.tcl \
		constraints/func.sdc $(HANDOFF_CONSTRAINTS)
	$(call handoff_run,timing_model_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
		HANDOFF_SPEF=$< HANDOFF_SDC=constraints/func.sdc HANDOFF_CORNER=$* HANDOFF_LIBERTY=$@ \
		openroad -no_splash -no_init -exit scripts/handoff_timing_model.tcl)

# CONSTRAINTS
# constraints/ holds each mode's SDC with the files that it sources, and sdc/ the same constraints as OpenSTA
# writes them.
$(HANDOFF_BUILD)/constraints/%.sdc $(HANDOFF_BUILD)/sdc/%.sdc: constraints/%.sdc $(HANDOFF_CONSTRAINTS) \
		$(HANDOFF_ODB) scripts/handoff_sdc.tcl
	$(call handoff_run,sdc_$*,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LIBS="$(HANDOFF_LIBS_typ_1p20V_25C)" \
		HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_BUILD)/constraints/$*.sdc \
		HANDOFF_WRITTEN_SDC=$(HANDOFF_BUILD)/sdc/$*.sdc \
		openroad -no_splash -no_init -exit scripts/handoff_sdc.tcl)

# PIN LIST
HANDOFF_PIN_LIST = openroad -python -exit -no_splash scripts/pin_list.py --interface doc/interface.rst

$(HANDOFF_BUILD)/einbeck_pins.csv $(HANDOFF_BUILD)/pin_list.rst &: $(HANDOFF_ODB) doc/interface.rst scripts/pin_list.py
	$(HANDOFF_PIN_LIST) --odb $(HANDOFF_ODB) --csv $(HANDOFF_BUILD)/einbeck_pins.csv --rst $(HANDOFF_BUILD)/pin_list.rst

handoff-pin-doc: $(HANDOFF_BUILD)/pin_list.rst
	cp $< doc/pin_list.rst

# With spi_miso turned into an input, the pin list must fail on that port alone.
handoff-pins-fails: $(HANDOFF_ODB)
	@mkdir -p $(HANDOFF_WORK)
	IN=$(HANDOFF_ODB) OUT=$(HANDOFF_WORK)/pin_list_bad.odb openroad -no_splash -no_init -exit tests/cases/pin_list_bad.tcl
	@! $(HANDOFF_PIN_LIST) --odb $(HANDOFF_WORK)/pin_list_bad.odb --csv $(HANDOFF_WORK)/pins_bad.csv \
		--rst $(HANDOFF_WORK)/pins_bad.rst > $(HANDOFF_WORK)/pin_list_bad.log 2>&1 \
		|| { cat $(HANDOFF_WORK)/pin_list_bad.log; echo "the pin list passed a changed pad"; exit 1; }
	@grep -q "^FAIL pin list: spi_miso on pad [0-9]* is 'in', the port table of doc/interface.rst says 'out'$$" \
		$(HANDOFF_WORK)/pin_list_bad.log \
		&& ! grep "^FAIL pin list: " $(HANDOFF_WORK)/pin_list_bad.log \
			| grep -v "^FAIL pin list: spi_miso \|^FAIL pin list: nothing written$$" \
		|| { cat $(HANDOFF_WORK)/pin_list_bad.log; echo "the pin list failed for another reason"; exit 1; }
	@echo "the pin list fails on spi_miso made an input, as it should"

# SCAN CHAINS
HANDOFF_CHAIN_FILE = openroad -python -exit -no_splash scripts/chain_file.py --chains $(HANDOFF_CHAINS_REPORT)

$(HANDOFF_BUILD)/einbeck_chains.json: $(HANDOFF_ODB) $(HANDOFF_CHAINS_REPORT) $(HANDOFF_BUILD)/einbeck_pins.csv \
		scripts/chain_file.py
	$(HANDOFF_CHAIN_FILE) --odb $(HANDOFF_ODB) --pins $(HANDOFF_BUILD)/einbeck_pins.csv --out $@

# With the first flop of the SPI chain cut off its scan-in pad, the chain file must fail on that chain alone.
handoff-chains-fails: $(HANDOFF_ODB) $(HANDOFF_BUILD)/einbeck_pins.csv
	@mkdir -p $(HANDOFF_WORK)
	IN=$(HANDOFF_ODB) OUT=$(HANDOFF_WORK)/chain_file_bad.odb \
		openroad -no_splash -no_init -exit tests/cases/chain_file_bad.tcl
	@! $(HANDOFF_CHAIN_FILE) --odb $(HANDOFF_WORK)/chain_file_bad.odb --pins $(HANDOFF_BUILD)/einbeck_pins.csv \
		--out $(HANDOFF_WORK)/chains_bad.json > $(HANDOFF_WORK)/chain_file_bad.log 2>&1 \
		|| { cat $(HANDOFF_WORK)/chain_file_bad.log; echo "the chain file passed a cut chain"; exit 1; }
	@grep -q "^FAIL chain file: chain spi: the scan input of .* is on no driven net" $(HANDOFF_WORK)/chain_file_bad.log \
		&& test $$(grep -c "^FAIL chain file: chain " $(HANDOFF_WORK)/chain_file_bad.log) -eq 1 \
		|| { cat $(HANDOFF_WORK)/chain_file_bad.log; echo "the chain file failed for another reason"; exit 1; }
	@echo "the chain file fails on the SPI chain cut at its first flop, as it should"

# The scan shift simulation on the hand-off netlist, driven by the hand-off chain file.
handoff-scan: $(HANDOFF_BUILD)/einbeck.v $(HANDOFF_BUILD)/einbeck_chains.json
	python3 scripts/scan_shift.py --netlist $(HANDOFF_BUILD)/einbeck.v --chains $(HANDOFF_BUILD)/einbeck_chains.json \
		--work $(HANDOFF_WORK)/scan/shift --threads $(HANDOFF_THREADS)
