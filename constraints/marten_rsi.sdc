source /opt/signoff/sdc.tcl
set root [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : [pwd]}]
source $root/constraints/limits.tcl
set mode [constraint_mode]
set limits [read_limits $root/signoff/marten_rsi.limits.toml]

# clk and pclk
foreach name {clk pclk} {
    set clock [limits_entry $limits timing.clock period_ns $name $mode]
    create_clock -name $name -period [limits_ps $clock period_ns 0] [get_ports $name]
    set_clock_uncertainty -hold [limits_ps $clock uncertainty_ns 0] [get_clocks $name]
    set_clock_uncertainty -setup [limits_ps $clock uncertainty_ns 1] [get_clocks $name]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM models have a typical view only, so they get 10% instead of 5% where the
# partitions are read flat
set rams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64}]
if {[llength $rams]} {
    set_timing_derate -early 0.90 -cell_delay $rams
    set_timing_derate -late 1.10 -cell_delay $rams
}

# the partitions' timing views
# A partition's Liberty view has one arc a path, written without the derates above: the
# latest arrival at each output (write_timing_model keeps only the late one) and the largest
# hold margin at each input. In run P6 the earliest arrival from a register at an output, with
# the derates, was 0.841 of its arc at SS (cfg_out_req[35]) and 0.887 at FF (desc_valid), and
# flat, the descriptor hops into the skids missed hold by up to 27.0 ps at SS while the views
# read +12.5 ps; scan_in[3]'s hold margin at u_port0 was 31 ps (18%) larger flat than its arc
# at FF (run T10). Where the partitions are read by their views, their arcs are therefore
# derated early to 0.80 and their hold margins raised by 20%; the top's tree stage checks the
# first against each view's own figure (flow/marten_rsi/view_derate.tcl). Read flat, the
# pattern names hierarchical instances, which the filter leaves out, and the cells inside
# keep the derates above.
set partition_views [get_cells -quiet -filter "is_hierarchical == 0" u_port?]
if {[llength $partition_views]} {
    set_timing_derate -early 0.80 -cell_delay $partition_views
    set_timing_derate -early 1.20 -cell_check $partition_views
}

# scan enable
# shift mode holds every scan mux on the chain and every clock gate open
# functional mode holds every scan mux on the data input
# the flow leaves scan_en free (SCAN_ENABLE_FREE) so that repair also sees the shift paths at the functional clock
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# budgets of the specification, read from its limits; shift mode keeps the functional figures
proc port_budget {limits mode port key} {
    set entry [limits_entry $limits timing.port $key $port $mode]
    if {![llength $entry]} { set entry [limits_entry $limits timing.port $key $port func] }
    return $entry
}

foreach object [all_inputs -no_clocks] {
    set port [get_name $object]
    set entry [port_budget $limits $mode $port input_ns]
    if {![llength $entry]} continue
    set clock [expr {[string match apb_* $port] ? $apb_clock : $core_clock}]
    set_input_delay {*}$clock -max [limits_ps $entry input_ns 1] $object
    set_input_delay {*}$clock -min [limits_ps $entry input_ns 0] $object
}
foreach object [all_outputs] {
    set port [get_name $object]
    set entry [port_budget $limits $mode $port output_ns]
    if {![llength $entry]} continue
    set clock [expr {[string match apb_* $port] ? $apb_clock : $core_clock}]
    set_output_delay {*}$clock -max [limits_ps $entry output_ns 1] $object
    set_output_delay {*}$clock -min [limits_ps $entry output_ns 0] $object
}

# scan chains, from and to the chip's test controller
# Every chain leaves through a lockup latch that opens on the falling edge, so each scan
# output keeps less than half its period outside: 320 ps of clk and 3 ns of pclk.
set_input_delay {*}$core_clock -max 560 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 320 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_input_delay {*}$apb_clock -max 5000 [get_ports scan_apb_in]
set_input_delay {*}$apb_clock -min 0 [get_ports scan_apb_in]
set_output_delay {*}$apb_clock -max 3000 [get_ports scan_apb_out]
set_output_delay {*}$apb_clock -min 0 [get_ports scan_apb_out]

# scan enable, in the flow only: it has no functional timing, so the budget only asks for a
# tree that reaches every partition within the 300 ps that the partition allows for it
if {$mode ne "shift" && [info exists ::env(SCAN_ENABLE_FREE)]} {
    set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}

# resets are asynchronous at the pins and enter two-flop synchronisers, so they get a
# bound of one core period instead of a budget, and no hold check
set_max_delay 1120 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous: the handshake holds its data stable before req, and req
# and ack are synchronised, so each crossing is bounded by one core period and has no hold check
set_max_delay 1120 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1120 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
