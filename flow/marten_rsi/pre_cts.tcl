source $::env(FLOW_DIR)/marten_rsi/view_derate.tcl
view_derate_check $::env(BLOCK_SDC) $::env(PORT_ABSTRACT) {slow fast}
source $::env(FLOW_DIR)/marten_rsi/scan_enable.tcl
source $::env(FLOW_DIR)/marten_rsi/clock.tcl
