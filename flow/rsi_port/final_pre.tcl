# The partition's final stage, on the routed database before the final database is written:
# internal nets named like a port are renamed, and the clock tree's buffers and inverters go
# to SLVT, a swap that keeps every wire (flow/common/clock_vt.tcl).
source $::env(FLOW_DIR)/common/net_names.tcl
source $::env(FLOW_DIR)/common/clock_vt.tcl
clock_vt_slvt
