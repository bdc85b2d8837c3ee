# Liberty views written again from the same final databases, in sessions of their own, must
# equal the built ones byte for byte
VIEWS_REPEAT_DIR := build/views_repeat
VIEWS_REPEAT_COUNT ?= 2
VIEWS_REPEAT_PORT ?= $(PORT_VIEWS)
VIEWS_REPEAT_TOP ?= $(TOP_VIEWS)

.PHONY: views-repeat
views-repeat:
	rm -rf $(VIEWS_REPEAT_DIR)
	set -e; for count in $$(seq $(VIEWS_REPEAT_COUNT)); do \
		for corner in slow fast typical; do \
			$(PORT_ROUTE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_repeat_$$corner \
				VIEW_CORNER=$$corner VIEW_DIR=$(PROJECT_ROOT)/$(VIEWS_REPEAT_DIR)/rsi_port/$$count > /dev/null; \
			$(TOP_LATE_ORFS) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(PORT_TOP_VIEWS)/rsi_port_typical.lib' \
				run RUN_SCRIPT=$(FLOW_DIR)/common/views.tcl RUN_LOG_NAME_STEM=views_repeat_$$corner \
				VIEW_CORNER=$$corner VIEW_DIR=$(PROJECT_ROOT)/$(VIEWS_REPEAT_DIR)/marten_rsi/$$count > /dev/null; \
		done; \
		python3 $(FLOW_DIR)/common/lib_order.py $(VIEWS_REPEAT_DIR)/*/$$count/*.lib; \
	done
	status=0; for count in $$(seq $(VIEWS_REPEAT_COUNT)); do \
		for level in rsi_port marten_rsi; do \
			built=$(VIEWS_REPEAT_PORT); test $$level = rsi_port || built=$(VIEWS_REPEAT_TOP); \
			for corner in slow fast typical; do \
				if cmp -s $$built/$${level}_$$corner.lib $(VIEWS_REPEAT_DIR)/$$level/$$count/$${level}_$$corner.lib; then \
					echo "views-repeat: $$level $$corner write $$count: equal ($$(md5sum < $$built/$${level}_$$corner.lib | cut -c1-12))"; \
				else \
					echo "views-repeat: $$level $$corner write $$count: DIFFERS"; status=1; \
				fi; \
			done; \
		done; \
	done; \
	if [ $$status = 0 ]; then echo "views-repeat: PASS"; else echo "views-repeat: FAIL"; fi; exit $$status
