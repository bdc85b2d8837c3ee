# hand-off set of both levels in build/handoff, and its manifest, the pin order and the
# partition budgets in handoff/

HANDOFF_DIR ?= build/handoff
HANDOFF_SDC_DIR := build/handoff_sdc
HANDOFF_CHECK_DIR := build/handoff_check
HANDOFF_RUN ?=

# what the set is written from, and the committed files that it is held to; another
# release passes its own (scripts/checks_eco.mk)
HANDOFF_VIEWS_TARGET := views
HANDOFF_VIEWS := build/views
HANDOFF_PORT_VIEWS := $(PORT_VIEWS)
HANDOFF_TOP_VIEWS := $(TOP_VIEWS)
HANDOFF_PARTITION_VIEWS := $(PORT_TOP_VIEWS)
HANDOFF_PORT_CONFIG := signoff/rsi_port.toml
HANDOFF_TOP_CONFIG := signoff/marten_rsi.toml
HANDOFF_FINAL_STAMP := final
HANDOFF_REFERENCE := handoff
HANDOFF_MANIFEST_FILE := handoff/manifest.csv
HANDOFF_MANIFEST_TARGET := handoff-manifest
HANDOFF_LEVELS := rsi_port marten_rsi
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

# The flat timing reports read the sign-off runs' netlists and parasitics and the flat IR
# report (make signoff-top flat-ir-routed), and enter the set without their session logs.
HANDOFF_REPORTS_TARGET ?= flat-reports
HANDOFF_REPORTS_DIR ?= build/flat_reports

PORT_DATABASE := $(PORT_RESULTS)/6_final.odb
TOP_DATABASE := $(TOP_RESULTS)/6_final.odb
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc))
HANDOFF_STAGES = final stages rsi_port $(subst $(HANDOFF_FINAL_STAMP).,,$(notdir $(wildcard $(PORT_STAMPS)/$(HANDOFF_FINAL_STAMP).*))) \
	and marten_rsi $(subst $(HANDOFF_FINAL_STAMP).,,$(notdir $(wildcard $(TOP_STAMPS)/$(HANDOFF_FINAL_STAMP).*)))

.PHONY: handoff handoff-sdc handoff-manifest handoff-pins handoff-budgets \
	handoff-check handoff-manifest-check handoff-pins-check handoff-budgets-check

handoff: $(HANDOFF_VIEWS_TARGET) $(HANDOFF_REPORTS_TARGET)
	$(MAKE) --no-print-directory handoff-sdc
	rm -rf $(HANDOFF_DIR)
	set -e; for level in $(HANDOFF_LEVELS); do \
		mkdir -p $(HANDOFF_DIR)/$$level; \
		cp $(HANDOFF_VIEWS)/$$level/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
		cp $(HANDOFF_VIEWS)/$$level/6_final.v $(HANDOFF_DIR)/$$level/$$level.v; \
		cp $(HANDOFF_VIEWS)/$$level/$$level.lef $(HANDOFF_DIR)/$$level/; \
		for corner in $(HANDOFF_CORNERS); do \
			cp $(HANDOFF_VIEWS)/$$level/$${level}_$$corner.lib $(HANDOFF_VIEWS)/$$level/$${level}_$$corner.spef $(HANDOFF_DIR)/$$level/; \
		done; \
		for mode in $(HANDOFF_MODES); do cp $(HANDOFF_SDC_DIR)/$${level}_$$mode.sdc $(HANDOFF_DIR)/$$level/; done; \
		grep -q scan_lockup $(HANDOFF_DIR)/$$level/$$level.v || { echo "handoff: $$level.v has no scan lockup latch"; exit 1; }; \
	done
	$(if $(HANDOFF_REPORTS_TARGET),cp -r $(HANDOFF_REPORTS_DIR) $(HANDOFF_DIR)/flat_reports && find $(HANDOFF_DIR)/flat_reports -name '*.log' -delete)
	ls -lR $(HANDOFF_DIR)

# resolved constraints of each mode
# OpenSTA cannot replace an input delay that has a reference pin, so each mode is read in a
# session of its own.
handoff-sdc: $(HANDOFF_SDCS)

HANDOFF_SDC_SESSION = OUTPUT=$@.part MODE=$* FLOW_HOME=$(FLOW_HOME) openroad -no_splash -threads 1 -exit scripts/handoff_sdc.tcl \
	> $(@:.sdc=.log) 2>&1 || { tail -5 $(@:.sdc=.log); exit 1; }; mv $@.part $@
HANDOFF_SDC_INPUTS = scripts/handoff_sdc.tcl constraints/limits.tcl /opt/signoff/sdc.tcl

$(HANDOFF_SDC_DIR)/rsi_port_%.sdc: $(PORT_DATABASE) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT_VIEWS)/rsi_port_$(corner).spef) \
		constraints/rsi_port.sdc signoff/rsi_port.limits.toml $(HANDOFF_SDC_INPUTS)
	mkdir -p $(@D)
	DESIGN=rsi_port DATABASE=$(PORT_DATABASE) SPEF=$(HANDOFF_PORT_VIEWS)/rsi_port_@corner.spef \
		EXTRA_LIBS="$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib)" \
		$(HANDOFF_SDC_SESSION)

$(HANDOFF_SDC_DIR)/marten_rsi_%.sdc: $(TOP_DATABASE) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/marten_rsi_$(corner).spef $(HANDOFF_PARTITION_VIEWS)/rsi_port_$(corner).lib) \
		constraints/marten_rsi.sdc signoff/marten_rsi.limits.toml $(HANDOFF_SDC_INPUTS)
	mkdir -p $(@D)
	DESIGN=marten_rsi DATABASE=$(TOP_DATABASE) SPEF=$(HANDOFF_TOP_VIEWS)/marten_rsi_@corner.spef \
		EXTRA_LIBS="$(HANDOFF_PARTITION_VIEWS)/rsi_port_@corner.lib" \
		$(HANDOFF_SDC_SESSION)

# committed files, written from the set and the final databases
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --stages "$(HANDOFF_STAGES)" \
	--target $(HANDOFF_MANIFEST_TARGET)
HANDOFF_PINS = openroad -no_splash -threads 1 -exit -python scripts/handoff_pins.py --partition $(PORT_DATABASE) --top $(TOP_DATABASE)
HANDOFF_BUDGETS = python3 scripts/handoff_budgets.py --sdc '$(HANDOFF_DIR)/rsi_port/rsi_port_{mode}.sdc' \
	--config $(HANDOFF_PORT_CONFIG) --top-config $(HANDOFF_TOP_CONFIG)

handoff-manifest:
	$(HANDOFF_MANIFEST) --out $(HANDOFF_MANIFEST_FILE)

handoff-pins:
	$(HANDOFF_PINS) --out handoff

handoff-budgets:
	$(HANDOFF_BUDGETS) --out handoff/rsi_port_budgets.csv

# The checks write afresh into build/handoff_check and fail on any difference. The manifest's
# source line names the run and commit, and the budgets' header the configuration read, so
# both are left out of the comparison.
handoff-check: handoff
	$(MAKE) --no-print-directory -k handoff-manifest-check handoff-pins-check handoff-budgets-check

handoff-manifest-check:
	rm -rf $(HANDOFF_CHECK_DIR)/manifest.csv
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(HANDOFF_MANIFEST) --out $(HANDOFF_CHECK_DIR)/manifest.csv
	diff <(grep -v '^source: ' $(HANDOFF_MANIFEST_FILE)) <(grep -v '^source: ' $(HANDOFF_CHECK_DIR)/manifest.csv)
	@echo "handoff manifest check: PASS"

handoff-pins-check:
	rm -rf $(HANDOFF_CHECK_DIR)/pins
	$(HANDOFF_PINS) --out $(HANDOFF_CHECK_DIR)/pins
	diff $(HANDOFF_REFERENCE)/rsi_port_pins.csv $(HANDOFF_CHECK_DIR)/pins/rsi_port_pins.csv
	diff $(HANDOFF_REFERENCE)/marten_rsi_pins.csv $(HANDOFF_CHECK_DIR)/pins/marten_rsi_pins.csv
	@echo "handoff pins check: PASS"

handoff-budgets-check:
	rm -rf $(HANDOFF_CHECK_DIR)/rsi_port_budgets.csv
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(HANDOFF_BUDGETS) --out $(HANDOFF_CHECK_DIR)/rsi_port_budgets.csv
	diff <(grep -v '^#' $(HANDOFF_REFERENCE)/rsi_port_budgets.csv) <(grep -v '^#' $(HANDOFF_CHECK_DIR)/rsi_port_budgets.csv)
	@echo "handoff budgets check: PASS"
