# the stage's own hold repair leaves the hop inputs to hold_pads.tcl, as after the tree
set_false_path -hold -from [get_ports {cfg_in_req* cfg_in_rsp* time_in*}]

