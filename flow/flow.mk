PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
FLOW_BUILD := $(PROJECT_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow

# sources from the design description, else from the tree
design_files = $(or $(shell tclsh $(FLOW_DIR)/common/design_files.tcl $(PROJECT_ROOT) $(1) 2>/dev/null),$(2))
PORT_FILES := $(call design_files,rsi_port,$(wildcard $(PROJECT_ROOT)/rtl/rsi_pkg.sv $(PROJECT_ROOT)/rtl/lib/*.sv $(PROJECT_ROOT)/rtl/port/*.sv))
TOP_FILES := $(call design_files,marten_rsi,$(wildcard $(PROJECT_ROOT)/rtl/rsi_pkg.sv $(PROJECT_ROOT)/rtl/lib/*.sv $(PROJECT_ROOT)/rtl/top/*.sv))
TOP_OWN_FILES := $(filter-out $(PROJECT_ROOT)/rtl/port/%,$(TOP_FILES))

# settings that no file holds; the platform overwrites DONT_USE_CELLS, so it goes on the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_SETTINGS := FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS="$(DONT_USE)"

# a stage is redone when the content of its inputs changes: each key hashes the stage's
# own inputs and the key of the stage before it, and stamps named by key depend on each
# other by order only, so that no date decides. Paths enter relative to the checkout, so that
# another checkout of the same files finds the same keys.
hash = $(firstword $(shell cat $(sort $(1)) /dev/null | { cat; echo '$(subst $(PROJECT_ROOT)/,,$(2))'; } | sha1sum))
# the tables of a limits file that the SDCs read (flow/common/limits_key.tcl), as a hash;
# a limits file without them stops make
limits_key = $(or $(firstword $(shell tclsh $(FLOW_DIR)/common/limits_key.tcl $(1) | sha1sum | grep -v '^da39a3ee')),$(error no timing tables in $(1)))

FLOW_COMMON := $(FLOW_DIR)/common/config.mk $(FLOW_DIR)/common/design_files.tcl
FLOW_HOOKS := $(addprefix $(FLOW_DIR)/common/,scan_swap.tcl vt_reset.tcl tapcell.tcl post_place.tcl report_place.tcl post_cts.tcl) \
	$(PROJECT_ROOT)/constraints/limits.tcl
# synthesis reads only the clock period from the settings, so the SDC enters at the floorplan,
# where it replaces synthesis' copy
PORT_SYNTH_KEY := $(call hash,$(PORT_FILES) $(FLOW_COMMON) $(FLOW_DIR)/rsi_port/config.mk,$(PORT_FILES) $(FLOW_SETTINGS))
PORT_FLOORPLAN_FILES := $(addprefix $(FLOW_DIR)/rsi_port/,size.tcl floorplan.tcl pdn.tcl scan_stitch.tcl)
PORT_FLOORPLAN_KEY := $(call hash,$(FLOW_HOOKS) $(PORT_FLOORPLAN_FILES) $(PROJECT_ROOT)/constraints/rsi_port.sdc $(FLOW_DIR)/common/limits_key.tcl,$(PORT_SYNTH_KEY) $(call limits_key,$(PROJECT_ROOT)/signoff/rsi_port.limits.toml))
PORT_PLACE_KEY := $(call hash,,$(PORT_FLOORPLAN_KEY))
PORT_ABSTRACT_KEY := $(call hash,$(FLOW_DIR)/common/abstract.tcl,$(PORT_PLACE_KEY))
# from the clock tree on, the partition runs with both corners (route.mk)
PORT_ROUTE_FILES := $(addprefix $(FLOW_DIR)/rsi_port/,route.mk parasitics.tcl clock.tcl post_cts.tcl scan_order.tcl hold_pads.tcl grt_pre.tcl grt.tcl scan_enable.tcl) \
	$(FLOW_DIR)/common/stage_report.tcl
PORT_CTS_KEY := $(call hash,$(PORT_ROUTE_FILES),$(PORT_PLACE_KEY))
PORT_GRT_KEY := $(call hash,,$(PORT_CTS_KEY))
PORT_ROUTE_KEY := $(call hash,,$(PORT_GRT_KEY))
PORT_FINAL_KEY := $(call hash,$(addprefix $(FLOW_DIR)/,common/net_names.tcl common/clock_vt.tcl rsi_port/final_pre.tcl),$(PORT_ROUTE_KEY))
PORT_VIEWS_KEY := $(call hash,$(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/lib_order.py,$(PORT_FINAL_KEY))
TOP_SYNTH_KEY := $(call hash,$(TOP_OWN_FILES) $(FLOW_COMMON) $(FLOW_DIR)/marten_rsi/config.mk,$(TOP_OWN_FILES) $(FLOW_SETTINGS) $(PORT_ABSTRACT_KEY))
TOP_FLOORPLAN_FILES := $(addprefix $(FLOW_DIR)/marten_rsi/,size.tcl floorplan.tcl pdn.tcl pdn_vias.tcl scan_stitch.tcl)
TOP_FLOORPLAN_KEY := $(call hash,$(FLOW_HOOKS) $(TOP_FLOORPLAN_FILES) $(PROJECT_ROOT)/constraints/marten_rsi.sdc $(FLOW_DIR)/common/limits_key.tcl,$(TOP_SYNTH_KEY) $(call limits_key,$(PROJECT_ROOT)/signoff/marten_rsi.limits.toml))
TOP_PLACE_KEY := $(call hash,,$(TOP_FLOORPLAN_KEY))

orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/$(or $(3),config.mk) WORK_HOME=$(FLOW_BUILD)/$(1) PORT_ABSTRACT=$(PORT_ABSTRACT) \
	FLOW_DIR=$(FLOW_DIR) PROJECT_ROOT=$(PROJECT_ROOT) BLOCK_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc \
	$(FLOW_SETTINGS) VERILOG_FILES="$(2)"

PORT_STAMPS := $(FLOW_BUILD)/rsi_port/stamps
PORT_RESULTS := $(FLOW_BUILD)/rsi_port/results/asap7/rsi_port/base
PORT_REPORTS := $(FLOW_BUILD)/rsi_port/reports/asap7/rsi_port/base
PORT_ABSTRACT := $(FLOW_BUILD)/rsi_port/abstract
PORT_ORFS = $(call orfs,rsi_port,$(PORT_FILES))

.PHONY: flow-port-synth flow-port-floorplan flow-port-global-place flow-port-place flow-port-abstract flow-port-cts
flow-port-synth: $(PORT_STAMPS)/synth.$(PORT_SYNTH_KEY)
flow-port-floorplan: $(PORT_STAMPS)/floorplan.$(PORT_FLOORPLAN_KEY)
flow-port-global-place: $(PORT_STAMPS)/global-place.$(PORT_PLACE_KEY)
flow-port-place: $(PORT_STAMPS)/place.$(PORT_PLACE_KEY)
flow-port-abstract: $(PORT_STAMPS)/abstract.$(PORT_ABSTRACT_KEY)
flow-port-cts: $(PORT_STAMPS)/cts.$(PORT_CTS_KEY)

$(PORT_STAMPS)/synth.$(PORT_SYNTH_KEY):
	rm -rf $(PORT_STAMPS) $(PORT_RESULTS) $(PORT_REPORTS)
	$(PORT_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(@D) && touch $@

$(PORT_STAMPS)/floorplan.$(PORT_FLOORPLAN_KEY): | $(PORT_STAMPS)/synth.$(PORT_SYNTH_KEY)
	rm -f $(PORT_STAMPS)/floorplan.* $(PORT_STAMPS)/*place.* $(PORT_STAMPS)/cts.*
	cp $(PROJECT_ROOT)/constraints/rsi_port.sdc $(PORT_RESULTS)/1_synth.sdc
	$(PORT_ORFS) do-floorplan
	mkdir -p $(@D) && touch $@

$(PORT_STAMPS)/global-place.$(PORT_PLACE_KEY): | $(PORT_STAMPS)/floorplan.$(PORT_FLOORPLAN_KEY)
	rm -f $(PORT_STAMPS)/*place.* $(PORT_STAMPS)/cts.*
	$(PORT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(@D) && touch $@

$(PORT_STAMPS)/place.$(PORT_PLACE_KEY): | $(PORT_STAMPS)/global-place.$(PORT_PLACE_KEY)
	$(PORT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	mkdir -p $(@D) && touch $@

# CI: the partition through global placement, held in both sign-off modes and to the floorplan targets
PORT_LOGS := $(FLOW_BUILD)/rsi_port/logs/asap7/rsi_port/base
.PHONY: flow-ci
flow-ci: | $(PORT_STAMPS)/global-place.$(PORT_PLACE_KEY)
	set -e; for mode in func shift; do \
		$(PORT_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/ci_check.tcl RUN_LOG_NAME_STEM=ci_$$mode CHECK_MODE=$$mode; \
		grep -q "ci check $$mode: PASS" $(PORT_LOGS)/ci_$$mode.log; \
		if grep -E "STA-[0-9]+.* not found" $(PORT_LOGS)/ci_$$mode.log; then exit 1; fi; \
	done
	DESIGN=rsi_port DATABASE=$(PORT_RESULTS)/3_3_place_gp.odb GLOBAL_PLACEMENT=1 openroad -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# the abstract of the placed partition, one session a corner
$(PORT_STAMPS)/abstract.$(PORT_ABSTRACT_KEY): | $(PORT_STAMPS)/place.$(PORT_PLACE_KEY)
	rm -rf $(PORT_ABSTRACT) $(PORT_STAMPS)/abstract.*
	$(PORT_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
		CORNER=WC ABSTRACT_CORNER=slow ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(PORT_ABSTRACT)
	$(PORT_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
		CORNER=BC ABSTRACT_CORNER=fast ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(PORT_ABSTRACT)
	$(PORT_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
		CORNER=TC ABSTRACT_CORNER=typical ABSTRACT_STAGE=3_place ABSTRACT_DIR=$(PORT_ABSTRACT)
	mkdir -p $(@D) && touch $@

# clock tree to GDS, a database a stage
PORT_ROUTE_ORFS = $(call orfs,rsi_port,$(PORT_FILES),route.mk)
PORT_VIEWS := $(FLOW_BUILD)/rsi_port/views
.PHONY: flow-port-grt flow-port-route flow-port-final flow-port-views

flow-port-grt: $(PORT_STAMPS)/grt.$(PORT_GRT_KEY)
flow-port-route: $(PORT_STAMPS)/route.$(PORT_ROUTE_KEY)
flow-port-final: $(PORT_STAMPS)/final.$(PORT_FINAL_KEY)
flow-port-views: $(PORT_STAMPS)/views.$(PORT_VIEWS_KEY)

$(PORT_STAMPS)/cts.$(PORT_CTS_KEY): | $(PORT_STAMPS)/place.$(PORT_PLACE_KEY)
	rm -f $(PORT_STAMPS)/cts.* $(PORT_STAMPS)/grt.* $(PORT_STAMPS)/route.* $(PORT_STAMPS)/final.* $(PORT_STAMPS)/views.*
	$(PORT_ROUTE_ORFS) do-cts
	mkdir -p $(@D) && touch $@

$(PORT_STAMPS)/grt.$(PORT_GRT_KEY): | $(PORT_STAMPS)/cts.$(PORT_CTS_KEY)
	rm -f $(PORT_STAMPS)/grt.* $(PORT_STAMPS)/route.* $(PORT_STAMPS)/final.* $(PORT_STAMPS)/views.*
	$(PORT_ROUTE_ORFS) do-5_1_grt
	mkdir -p $(@D) && touch $@

$(PORT_STAMPS)/route.$(PORT_ROUTE_KEY): | $(PORT_STAMPS)/grt.$(PORT_GRT_KEY)
	rm -f $(PORT_STAMPS)/route.* $(PORT_STAMPS)/final.* $(PORT_STAMPS)/views.*
	$(PORT_ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(@D) && touch $@

$(PORT_STAMPS)/final.$(PORT_FINAL_KEY): | $(PORT_STAMPS)/route.$(PORT_ROUTE_KEY)
	rm -f $(PORT_STAMPS)/final.* $(PORT_STAMPS)/views.*
	$(PORT_ROUTE_ORFS) do-finish do-gds PRE_FINAL_REPORT_TCL=$(FLOW_DIR)/rsi_port/final_pre.tcl
	mkdir -p $(@D) && touch $@

# hand-off views of the routed partition, one session a corner: Liberty and SPEF at each,
# with the LEF abstract, netlist, SDC and GDS beside them
$(PORT_STAMPS)/views.$(PORT_VIEWS_KEY): | $(PORT_STAMPS)/final.$(PORT_FINAL_KEY)
	rm -rf $(PORT_VIEWS) $(PORT_STAMPS)/views.*
	set -e; for corner in slow fast typical; do \
		$(PORT_ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(PORT_VIEWS); \
		test -s $(PORT_VIEWS)/rsi_port_$$corner.lib; \
	done
	python3 $(FLOW_DIR)/common/lib_order.py $(PORT_VIEWS)/*.lib
	cp $(PORT_RESULTS)/6_final.v $(PORT_RESULTS)/6_final.gds $(PORT_VIEWS)/
	mkdir -p $(@D) && touch $@

TOP_STAMPS := $(FLOW_BUILD)/marten_rsi/stamps
TOP_RESULTS := $(FLOW_BUILD)/marten_rsi/results/asap7/marten_rsi/base
TOP_REPORTS := $(FLOW_BUILD)/marten_rsi/reports/asap7/marten_rsi/base
TOP_ORFS = $(call orfs,marten_rsi,$(TOP_OWN_FILES))

.PHONY: flow-top-synth flow-top-floorplan flow-top-place
flow-top-synth: $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
flow-top-floorplan: $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
flow-top-place: $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)

# the partition is a black box, known by its abstract's Liberty
$(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY): | $(PORT_STAMPS)/abstract.$(PORT_ABSTRACT_KEY)
	rm -rf $(TOP_STAMPS) $(TOP_RESULTS) $(TOP_REPORTS)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(@D) && touch $@

$(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY): | $(TOP_STAMPS)/synth.$(TOP_SYNTH_KEY)
	rm -f $(TOP_STAMPS)/floorplan.* $(TOP_STAMPS)/place.*
	cp $(PROJECT_ROOT)/constraints/marten_rsi.sdc $(TOP_RESULTS)/1_synth.sdc
	$(TOP_ORFS) do-floorplan
	mkdir -p $(@D) && touch $@

$(TOP_STAMPS)/place.$(TOP_PLACE_KEY): | $(TOP_STAMPS)/floorplan.$(TOP_FLOORPLAN_KEY)
	rm -f $(TOP_STAMPS)/place.*
	$(TOP_ORFS) do-place
	mkdir -p $(@D) && touch $@

# floorplan and scan targets, and pictures, of both placed levels
.PHONY: flow-check flow-images
flow-check: | $(PORT_STAMPS)/place.$(PORT_PLACE_KEY) $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)
	DESIGN=rsi_port DATABASE=$(PORT_RESULTS)/3_place.odb openroad -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl
	DESIGN=marten_rsi DATABASE=$(TOP_RESULTS)/3_place.odb openroad -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

flow-images: | $(PORT_STAMPS)/place.$(PORT_PLACE_KEY) $(TOP_STAMPS)/place.$(TOP_PLACE_KEY)
	openroad -python -no_splash $(FLOW_DIR)/common/layout_image.py $(PORT_RESULTS)/3_place.odb $(FLOW_BUILD)/rsi_port/place.png 3
	openroad -python -no_splash $(FLOW_DIR)/common/layout_image.py $(TOP_RESULTS)/3_place.odb $(FLOW_BUILD)/marten_rsi/place.png 0.8
