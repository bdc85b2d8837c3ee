# flat timing reports of the routed and extracted levels, one sta session a corner and mode
FLAT_REPORTS_DIR ?= build/flat_reports
FLAT_REPORTS_THREADS ?= 2
FLAT_REPORTS_SIGNOFF ?= build/signoff
FLAT_REPORTS_PORT_RUN ?= $(FLAT_REPORTS_SIGNOFF)/rsi_port
FLAT_REPORTS_TOP_RUN ?= $(FLAT_REPORTS_SIGNOFF)/marten_rsi
FLAT_REPORTS_IR ?= build/flat_ir/routed/flat_ir.rpt
FLAT_REPORTS_RUN ?= the netlists and parasitics in $(FLAT_REPORTS_SIGNOFF)
FLAT_REPORTS_RUNS := $(foreach corner,slow fast,$(foreach mode,func shift,$(corner)-$(mode)))

.PHONY: flat-reports flat-handoff

flat-reports-%: FLAT_REPORTS_CORNER = $(word 1,$(subst -, ,$*))
flat-reports-%: FLAT_REPORTS_TAG = $(if $(filter slow,$(FLAT_REPORTS_CORNER)),SS,FF)
flat-reports-%:
	mkdir -p $(FLAT_REPORTS_DIR)
	set -o pipefail; CORNER=$(FLAT_REPORTS_CORNER) SIGNOFF_MODE=$(word 2,$(subst -, ,$*)) REPORT_DIR=$(FLAT_REPORTS_DIR)/$* \
		TOP_NETLIST=$(FLAT_REPORTS_TOP_RUN)/layout/final.v \
		PARTITION_NETLIST=$(FLAT_REPORTS_PORT_RUN)/layout/final.v \
		TOP_SPEF=$(FLAT_REPORTS_TOP_RUN)/parasitics/$(FLAT_REPORTS_TAG).spef \
		PARTITION_SPEF=$(FLAT_REPORTS_PORT_RUN)/parasitics/$(FLAT_REPORTS_TAG).spef \
		sta -no_splash -threads $(FLAT_REPORTS_THREADS) -exit scripts/flat_reports.tcl | tee $(FLAT_REPORTS_DIR)/$*.log

# the tables need the flat IR report of the same layouts (make flat-ir-routed); FLAT_REPORTS_RUN names
# the runs in the committed tables
flat-reports: $(addprefix flat-reports-,$(FLAT_REPORTS_RUNS))
	python3 scripts/flat_tables.py $(FLAT_REPORTS_DIR) --ir $(FLAT_REPORTS_IR) --run "$(FLAT_REPORTS_RUN)" \
		--out $(FLAT_REPORTS_DIR)/tables

# the tables of the last flat-reports as committed under handoff/flat/, which must name their runs
FLAT_HANDOFF_DIR ?= handoff/flat
flat-handoff:
	@test "$(origin FLAT_REPORTS_RUN)" = "command line" || { echo "flat-handoff: name the runs, FLAT_REPORTS_RUN=..."; exit 1; }
	python3 scripts/flat_tables.py $(FLAT_REPORTS_DIR) --ir $(FLAT_REPORTS_IR) --run "$(FLAT_REPORTS_RUN)" --out $(FLAT_HANDOFF_DIR)
