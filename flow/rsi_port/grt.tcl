# hop inputs padded again with global-route parasitics, and the scan-enable loads grouped
unset_path_exceptions -hold -from [get_ports {cfg_in_req* cfg_in_rsp* time_in*}]
estimate_parasitics -global_routing
global_route -start_incremental
source $::env(FLOW_DIR)/rsi_port/hold_pads.tcl
source $::env(FLOW_DIR)/rsi_port/scan_enable.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/common/stage_report.tcl
stage_report 5_1_grt
