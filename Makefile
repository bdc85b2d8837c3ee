# marten-rsi build and checks
SHELL := /bin/bash
export TMPDIR ?= /tmp
SIGNOFF_OUT := build/signoff-ci

include flow/flow.mk
include scripts/xcheck.mk
include scripts/targets.mk
include scripts/scan_shift.mk
include scripts/flat_ir.mk
include scripts/flat_reports.mk
include flow/top.mk
include scripts/handoff.mk
include scripts/unit_cells.mk
include scripts/images.mk
include scripts/views_repeat.mk

.PHONY: all cases check-cases bench ci ci-function ci-flow ci-eco early-port early-top bump-sources clean \
	signoff signoff-port signoff-top signoff-scripts signoff-scripts-early signoff-scripts-late views

all: flow-port-place

# generated bench inputs and expected results
cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases

# testbench at both levels
bench:
	signoff run signoff/rsi_port.toml --only lock,design,bench --out $(SIGNOFF_OUT)/rsi_port
	signoff run signoff/marten_rsi.toml --only lock,design,bench --out $(SIGNOFF_OUT)/marten_rsi

# bench at the partition; bench, coverage and mutants at the top
ci-function: check-cases
	signoff run signoff/rsi_port.toml --only lock,design,bench --out $(SIGNOFF_OUT)/rsi_port
	signoff run signoff/marten_rsi.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/marten_rsi

# constraints and taps of each level before routing: the partition as CI placed it,
# the top as synthesized against the placed partition's views
early-port: flow-port-global-place
	signoff run signoff/rsi_port.toml --early $(PORT_RESULTS)/3_3_place_gp.odb

early-top: flow-top-synth
	signoff run signoff/marten_rsi.toml --early $(TOP_RESULTS)/1_2_yosys.v

ci-flow: flow-ci early-port early-top

# the test command: function checks and the flow run side by side
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory scan-shift-port SCAN_STAGE=ci SCAN_PARTITION_DATABASE=$(PORT_RESULTS)/3_3_place_gp.odb

# the top's bump feed points for its sign-off configuration, printed from its final database
bump-sources: flow-top-final
	DATABASE=$(TOP_RESULTS)/6_final.odb SOURCES=build/bump_sources.toml openroad -no_splash -exit scripts/bump_sources.tcl
	cat build/bump_sources.toml

# Both levels rebuilt from the committed files to GDS and views, the sign-off command on
# each, then the project's own checks. The partition's sign-off runs beside the top's flow
# (make -j2 signoff) with six jobs, and the own checks that need only the databases (scan
# chains, four-state check) run beside the top's sign-off, which reads the partition's run;
# the own checks on the two runs follow it. A level that fails goes on to the rest, and the
# target fails at the end unless both levels give SIGNOFF PASS and every own check passes.
# SIGNOFF_FLAGS=--release applies the release bars (its record check compares the figures
# with runs/signoff.csv).
SIGNOFF_PORT_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 12
SIGNOFF_SCRIPT_JOBS ?= 3
SIGNOFF_FLAGS ?= --record
SIGNOFF_VERDICTS := build/signoff/verdicts.txt
SIGNOFF_EARLY_VERDICT := build/signoff/early_checks.txt

signoff: signoff-top signoff-checks-early
	rm -f $(SIGNOFF_VERDICTS)
	cat $(SIGNOFF_EARLY_VERDICT) >> $(SIGNOFF_VERDICTS)
	$(MAKE) --no-print-directory -k signoff-scripts-late || echo "own checks on the runs: FAIL" >> $(SIGNOFF_VERDICTS)
	for level in rsi_port marten_rsi; do \
		echo "$$level: $$(tail -1 build/signoff/$$level.log)" >> $(SIGNOFF_VERDICTS); \
	done
	cat $(SIGNOFF_VERDICTS)
	! grep -q -v -E "^[a-z_]+: SIGNOFF PASS " $(SIGNOFF_VERDICTS)

signoff-port: flow-port-views
	mkdir -p build/signoff
	-set -o pipefail; signoff run signoff/rsi_port.toml -j $(SIGNOFF_PORT_JOBS) $(SIGNOFF_FLAGS) | tee build/signoff/rsi_port.log

signoff-top: signoff-port flow-top-views
	-set -o pipefail; signoff run signoff/marten_rsi.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) | tee build/signoff/marten_rsi.log

# the own checks that need no sign-off run, beside the top's; their verdict is read at the end
signoff-checks-early: flow-port-views flow-top-views
	mkdir -p build/signoff
	rm -f $(SIGNOFF_EARLY_VERDICT)
	$(MAKE) --no-print-directory -k signoff-scripts-early || echo "own checks on the databases: FAIL" > $(SIGNOFF_EARLY_VERDICT)
	touch $(SIGNOFF_EARLY_VERDICT)

signoff-scripts: signoff-scripts-early signoff-scripts-late

signoff-scripts-early:
	$(MAKE) --no-print-directory scan-shift-routed
	$(MAKE) --no-print-directory xcheck

signoff-scripts-late:
	$(MAKE) --no-print-directory -j$(SIGNOFF_SCRIPT_JOBS) targets-routed flat-ir-routed
	$(MAKE) --no-print-directory -j$(SIGNOFF_SCRIPT_JOBS) handoff-check

# hand-off views of both levels: GDS, LEF, Liberty and SPEF a corner, netlist and SDC
views: flow-port-views flow-top-views
	rm -rf build/views
	mkdir -p build/views
	cp -r $(PORT_VIEWS) build/views/rsi_port
	cp -r $(TOP_VIEWS) build/views/marten_rsi

clean:
	rm -rf build/*
