# the stage's own hold repair leaves the hop inputs to hold_pads.tcl, as after the tree
set_false_path -hold -from [get_ports {cfg_in_req* cfg_in_rsp* time_in*}]

# A fanout bound for the stage's repair only: in run P8 it gave one BUFx24 130 scan-enable
# pins, whose routed slew (0.363 ns) passed the 0.32 ns limit at every corner (S11).
set_max_fanout 64 [current_design]
