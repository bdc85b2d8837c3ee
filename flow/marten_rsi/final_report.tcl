# threshold-voltage swaps and the M9 straps under the bumps, on the routed database
source $::env(FLOW_DIR)/marten_rsi/eco_vt.tcl
source $::env(FLOW_DIR)/marten_rsi/bump_straps.tcl

source $::env(FLOW_DIR)/common/net_names.tcl

# The platform gives M8 and M9 no resistance, which stops the grid analysis (PSM-0021).
# These are the extraction rules' figures.
foreach {layer resistance} {M8 8.4e-3 M9 8.9e-3} {
    foreach corner [sta::scenes] {
        set_layer_rc -layer $layer -resistance $resistance -corner $corner
    }
}

# global_connect skips held cells, such as the clock trunk's buffers, so their supply pins
# are joined here with the hold lifted for the moment
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
puts "final report: supply joined on [llength $held] held cells"
