export DESIGN_NAME = marten_rsi
export DESIGN_NICKNAME = marten_rsi
include $(FLOW_DIR)/common/config.mk

# the placed partition, by its abstract: LEF and the slow corner's Liberty
export ADDITIONAL_LEFS = $(PORT_ABSTRACT)/rsi_port.lef
export ADDITIONAL_LIBS = $(PORT_ABSTRACT)/rsi_port_slow.lib

# floorplan: the outline follows from the partition's
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/marten_rsi/size.tcl
# the macro placer only sees fixed partitions here, but checks that each fits the core with its halo
export MACRO_PLACE_HALO = 1 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/marten_rsi/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/marten_rsi/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/marten_rsi/pdn_vias.tcl
export TAP_ROW_MIN_WIDTH = 4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The floorplan stores the clock's layers with the routing layers, and every later global
# route reads them there. The H-tree trunk and the upper levels of the top's own tree run
# on M6 and M7. Left at the platform's M4, most of the trunk was routed on M4.
export MIN_CLK_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/marten_rsi/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/post_place.tcl
