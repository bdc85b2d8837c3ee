# the top from its placement to the final database, in the top's own work folder

# The top is placed against the placed partition's abstract, which gives its size and pins,
# and reads the routed partition's views from the clock tree on: LEF, Liberty at both
# corners and GDS. PORT_TOP_VIEWS may point at another set of views for a trial.
PORT_TOP_VIEWS ?= $(PORT_VIEWS)
TOP_VIEW_FILES = $(addprefix $(PORT_TOP_VIEWS)/,rsi_port.lef rsi_port_slow.lib rsi_port_fast.lib rsi_port_slow.timing.txt rsi_port_fast.timing.txt 6_final.gds)
TOP_VIEWS_STAMP = $(if $(filter $(PORT_VIEWS),$(PORT_TOP_VIEWS)),$(PORT_STAMPS)/views.$(PORT_VIEWS_KEY))

# both corners are repaired from the clock tree on, each with the partition's own view;
# the fakeram cells inside the partition's GDS are empty. The views come in through
# PORT_ABSTRACT, which config.mk reads, and not as ADDITIONAL_LEFS on the command line:
# there that overrides the platform's own additions (the RVT and SLVT LEFs), and the GDS
# merge then placed every flipped RVT or SLVT cell a row off (run T6, lvs).
# Run T10 left ten slews 1% over the limit after routing and a hold miss of 1.7 ps at FF, so
# repair aims 30% under the slew limit and 15 ps over hold.
TOP_LATE_SETTINGS = PRE_CTS_TCL=$(FLOW_DIR)/marten_rsi/pre_cts.tcl \
	POST_CTS_TCL=$(FLOW_DIR)/marten_rsi/clock_balance.tcl \
	PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/marten_rsi/grt_pre.tcl \
	POST_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/marten_rsi/grt_report.tcl \
	PRE_FINAL_REPORT_TCL=$(FLOW_DIR)/marten_rsi/final_report.tcl \
	POST_FINAL_REPORT_TCL=$(FLOW_DIR)/marten_rsi/final_figures.tcl \
	CORNERS="slow fast" \
	'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES) $(PORT_TOP_VIEWS)/rsi_port_slow.lib' \
	'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES) $(PORT_TOP_VIEWS)/rsi_port_fast.lib' \
	PORT_ABSTRACT=$(PORT_TOP_VIEWS) \
	ADDITIONAL_GDS=$(PORT_TOP_VIEWS)/6_final.gds 'GDS_ALLOW_EMPTY=fakeram.*' \
	SETUP_SLACK_MARGIN=5 HOLD_SLACK_MARGIN=15 SLEW_MARGIN=30
TOP_LATE_ORFS = $(TOP_ORFS) $(TOP_LATE_SETTINGS)

# The views' content enters the keys, so the stages run in a second make once the views
# exist: on a clean checkout the first make builds them, and their content is not known
# while it reads this file.
TOP_CTS_KEY := $(call hash,$(addprefix $(FLOW_DIR)/marten_rsi/,pre_cts.tcl view_derate.tcl scan_enable.tcl clock.tcl clock_figures.tcl clock_balance.tcl trunk_route.tcl) $(FLOW_DIR)/common/clock_vt.tcl \
	$(wildcard $(TOP_VIEW_FILES)),$(TOP_PLACE_KEY) $(subst ',,$(TOP_LATE_SETTINGS)))
# The global route stage leaves its overflow to the detailed router (grt_pre.tcl), and the
# platform script's antenna repair then drops the global routes (EST-0005 at the next
# parasitics estimate: run T14, and a scratch session on T12c's database). That repair is
# skipped here; T10 found no antenna violation at global or detailed routing, and the
# detailed route stage still checks and repairs antennas.
TOP_GRT_SETTINGS = SKIP_ANTENNA_REPAIR=1
TOP_GRT_KEY := $(call hash,$(addprefix $(FLOW_DIR)/marten_rsi/,grt_pre.tcl grt_report.tcl trunk_route.tcl),$(TOP_CTS_KEY) $(TOP_GRT_SETTINGS))
TOP_ROUTE_KEY := $(call hash,,$(TOP_GRT_KEY))
TOP_FINAL_KEY := $(call hash,$(addprefix $(FLOW_DIR)/marten_rsi/,final_report.tcl final_figures.tcl eco_vt.tcl bump_straps.tcl),$(TOP_ROUTE_KEY))

# hand-off views of the routed top, one session a corner, as for the partition
TOP_VIEWS := $(FLOW_BUILD)/marten_rsi/views
TOP_VIEWS_KEY := $(call hash,$(FLOW_DIR)/common/views.tcl $(FLOW_DIR)/common/lib_order.py,$(TOP_FINAL_KEY))

TOP_LATE_STAGES := cts grt route final views
.PHONY: $(addprefix flow-top-,$(TOP_LATE_STAGES)) $(addprefix top-stage-,$(TOP_LATE_STAGES))
$(addprefix flow-top-,$(TOP_LATE_STAGES)): flow-top-%: | $(TOP_STAMPS)/place.$(TOP_PLACE_KEY) $(TOP_VIEWS_STAMP)
	$(MAKE) --no-print-directory -C $(PROJECT_ROOT) top-stage-$*

top-stage-cts: $(TOP_STAMPS)/cts.$(TOP_CTS_KEY)
top-stage-grt: $(TOP_STAMPS)/grt.$(TOP_GRT_KEY)
top-stage-route: $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
top-stage-final: $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)
top-stage-views: $(TOP_STAMPS)/views.$(TOP_VIEWS_KEY)

$(TOP_STAMPS)/cts.$(TOP_CTS_KEY): | $(TOP_STAMPS)/place.$(TOP_PLACE_KEY) $(TOP_VIEW_FILES)
	rm -f $(TOP_STAMPS)/cts.* $(TOP_STAMPS)/grt.* $(TOP_STAMPS)/route.* $(TOP_STAMPS)/final.*
	$(TOP_LATE_ORFS) do-cts
	mkdir -p $(@D) && touch $@

$(TOP_STAMPS)/grt.$(TOP_GRT_KEY): | $(TOP_STAMPS)/cts.$(TOP_CTS_KEY)
	rm -f $(TOP_STAMPS)/grt.* $(TOP_STAMPS)/route.* $(TOP_STAMPS)/final.*
	$(TOP_LATE_ORFS) $(TOP_GRT_SETTINGS) do-5_1_grt
	mkdir -p $(@D) && touch $@

$(TOP_STAMPS)/route.$(TOP_ROUTE_KEY): | $(TOP_STAMPS)/grt.$(TOP_GRT_KEY)
	rm -f $(TOP_STAMPS)/route.* $(TOP_STAMPS)/final.*
	$(TOP_LATE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(@D) && touch $@

$(TOP_STAMPS)/final.$(TOP_FINAL_KEY): | $(TOP_STAMPS)/route.$(TOP_ROUTE_KEY)
	rm -f $(TOP_STAMPS)/final.* $(TOP_STAMPS)/views.*
	$(TOP_LATE_ORFS) do-finish do-gds
	mkdir -p $(@D) && touch $@

$(TOP_STAMPS)/views.$(TOP_VIEWS_KEY): | $(TOP_STAMPS)/final.$(TOP_FINAL_KEY)
	rm -rf $(TOP_VIEWS) $(TOP_STAMPS)/views.*
	set -e; for corner in slow fast typical; do \
		$(TOP_LATE_ORFS) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(PORT_TOP_VIEWS)/rsi_port_typical.lib' \
			run RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS); \
		test -s $(TOP_VIEWS)/marten_rsi_$$corner.lib; \
	done
	python3 $(FLOW_DIR)/common/lib_order.py $(TOP_VIEWS)/*.lib
	cp $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.gds $(TOP_VIEWS)/
	mkdir -p $(@D) && touch $@
