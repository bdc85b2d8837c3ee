include $(FLOW_DIR)/rsi_port/config.mk
export NUM_CORES = 8

# both corners are repaired from the clock tree on, each with the SRAMs' own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 5
# Run P8 missed hold at FF by 6.1 ps on two scan inputs in sign-off (S11), so repair aims 15 ps
# over hold. A margin of 25 ps ran out of buffers at the tree stage (5,603 endpoints short,
# RSZ-0060); the data inputs get 10 ps more from hold_pads.tcl instead.
export HOLD_SLACK_MARGIN = 15
# Routed slews came out up to 45% over the global-route estimate on long nets (R3: 0.459 ns
# on u_counters' inject_pattern against the SDC's 0.32 ns). At 20% under the limit, P8 still
# had 60 scan-enable pins at 0.363 ns, all on one BUFx24 that repair had given 130 of them
# (S11), so repair now aims 35% under the limit.
export SLEW_MARGIN = 35

# clock wires are estimated on M5, where the tree is routed, not at the platform's 51 ohm/um
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rsi_port/parasitics.tcl

# clock tree
# Leaf clusters of 30 sinks within 40 um keep clock-pin slew under the specification's 60 ps
# at the typical corner. Run R3's clusters of 50 within 80 um gave 150 pins over, up to
# 132 ps, on leaves that spanned 60 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 30 -sink_clustering_max_diameter 40 \
	-macro_clustering_size 10 -macro_clustering_max_diameter 100
export PRE_CTS_TCL = $(FLOW_DIR)/rsi_port/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/rsi_port/post_cts.tcl

# routing and GDS; the fakeram models have no layout
export MIN_CLK_ROUTING_LAYER = M4
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rsi_port/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rsi_port/grt.tcl
