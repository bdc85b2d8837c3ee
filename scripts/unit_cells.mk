# cells of the top's own units: the flow's own synthesis of the top in a work folder of its
# own, so that no stage key or stamp of the flow changes, then the table of units
UNIT_CELLS_HOME := $(PROJECT_ROOT)/build/unit_cells
UNIT_CELLS_ABSTRACT ?= $(PORT_ABSTRACT)
UNIT_CELLS_STAT := $(UNIT_CELLS_HOME)/reports/asap7/marten_rsi/base/synth_stat.txt

.PHONY: unit-cells
unit-cells: | $(if $(filter $(PORT_ABSTRACT),$(UNIT_CELLS_ABSTRACT)),$(PORT_STAMPS)/abstract.$(PORT_ABSTRACT_KEY))
	rm -rf $(UNIT_CELLS_HOME)
	$(call orfs,marten_rsi,$(TOP_OWN_FILES)) WORK_HOME=$(UNIT_CELLS_HOME) PORT_ABSTRACT=$(UNIT_CELLS_ABSTRACT) \
		do-yosys-canonicalize do-yosys
	tclsh $(PROJECT_ROOT)/scripts/unit_cells.tcl $(UNIT_CELLS_STAT) marten_rsi rsi_port | tee $(UNIT_CELLS_HOME)/unit_cells.txt
