include $(FLOW_DIR)/rsi_port/config.mk
export NUM_CORES = 8

# both corners are repaired from the clock tree on, each with the SRAMs' own view
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 5
# Run P8 missed hold at FF by 6.1 ps on two scan inputs in sign-off (S11), so repair aimed
# 15 ps over hold. Run P10 then read +14.5 ps at FF after global route and -0.6 ps in sign-off
# (S13, mac_bytes[2] to u_parser/in_bytes[2]), so routing took at least 15 ps from that path,
# and flat timing reads hold inside a block a few ps worse than the block alone, so repair
# aims 25 ps over hold.
export HOLD_SLACK_MARGIN = 25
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
