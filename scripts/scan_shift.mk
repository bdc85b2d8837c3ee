# scan shift through every chain of both levels
SCAN_STAGE ?= placed
SCAN_DIR = build/scan/$(SCAN_STAGE)
SCAN_THREADS ?= 2
SCAN_SEED ?= 1
SCAN_PARTITION_DATABASE ?= build/flow/rsi_port/results/asap7/rsi_port/base/3_place.odb
SCAN_TOP_DATABASE ?= build/flow/marten_rsi/results/asap7/marten_rsi/base/3_place.odb
SCAN_PARTITION_NETLIST ?= $(SCAN_DIR)/netlist/rsi_port.v
SCAN_TOP_NETLIST ?= $(SCAN_DIR)/netlist/marten_rsi.v
SCAN_FLAGS ?=
SCAN_SHIFT = python3 scripts/scan_shift.py --kit $(FLOW_HOME)/platforms/asap7 --jobs $(SCAN_THREADS) --seed $(SCAN_SEED)$(if $(SCAN_FLAGS), $(SCAN_FLAGS))

.PHONY: scan-shift scan-shift-port scan-shift-top scan-shift-routed
scan-shift: scan-shift-port scan-shift-top

# the routed levels as the flow wrote them
scan-shift-routed:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_STAGE=routed \
		SCAN_PARTITION_DATABASE=build/flow/rsi_port/results/asap7/rsi_port/base/6_final.odb \
		SCAN_TOP_DATABASE=build/flow/marten_rsi/results/asap7/marten_rsi/base/6_final.odb

$(SCAN_DIR)/netlist/rsi_port.v: $(SCAN_PARTITION_DATABASE)
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ openroad -no_splash -threads $(SCAN_THREADS) -exit scripts/write_netlist.tcl

$(SCAN_DIR)/netlist/marten_rsi.v: $(SCAN_TOP_DATABASE)
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ openroad -no_splash -threads $(SCAN_THREADS) -exit scripts/write_netlist.tcl

scan-shift-port: $(SCAN_PARTITION_NETLIST)
	mkdir -p $(SCAN_DIR)
	set -o pipefail; $(SCAN_SHIFT) --partition $(SCAN_PARTITION_NETLIST) --out $(SCAN_DIR)/rsi_port \
		| tee $(SCAN_DIR)/rsi_port.log

scan-shift-top: $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST)
	mkdir -p $(SCAN_DIR)
	set -o pipefail; $(SCAN_SHIFT) --partition $(SCAN_PARTITION_NETLIST) --top $(SCAN_TOP_NETLIST) \
		--out $(SCAN_DIR)/marten_rsi | tee $(SCAN_DIR)/marten_rsi.log
