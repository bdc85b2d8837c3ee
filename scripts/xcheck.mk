# four-state reset check in icarus (the kit models are read from FLOW_HOME,
# which flow/flow.mk sets, so that the check runs in an empty environment)
XCHECK_FLAGS ?=

.PHONY: xcheck
xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/xcheck.sh $(XCHECK_FLAGS)
