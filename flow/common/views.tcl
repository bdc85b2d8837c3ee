# one corner's hand-off views of the routed block, in a session of its own: with several
# corners loaded, every Liberty view would get the slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
# the top's SDC sets a variable 'name' of its own, so the design's name comes from the environment
set prefix $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner
file mkdir $::env(VIEW_DIR)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# the kit has one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $prefix.spef
read_spef $prefix.spef

# The SDC is read without driving cells, which write_timing_model would count into every
# arc, and the parasitics again after its loads.
set ::env(ABSTRACT_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
read_spef $prefix.spef

# timing at this corner
set report [open $prefix.timing.txt w]
puts $report [format "%s: setup wns %.1f ps, tns %.1f ps; hold wns %.1f ps, tns %.1f ps" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
set latencies {}
foreach pin [sta::all_registers -clock_pins -edge_triggered] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    lappend latencies [get_property $pin arrival_max_rise]
}
puts $report [format "%s: register clock latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (late derate)" $corner \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
close $report
report_clock_latency -clocks clk -digits 1 >> $prefix.timing.txt
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} >> $prefix.timing.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $prefix.timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.timing.txt
puts [exec head -2 $prefix.timing.txt]

# The view keeps one arc a path: the latest arrival at each output, without derates. The
# earliest arrival over it, for paths from the block's registers, is what a parent's early
# derate on the view must stay under (the top's tree stage reads this line).
proc output_arrivals {min_max} {
    set result {}
    foreach path_end [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] -path_delay $min_max \
            -group_path_count 100000 -endpoint_path_count 1] {
        dict set result [get_full_name [get_property $path_end endpoint]] [$path_end data_arrival_time]
    }
    return $result
}
set early [output_arrivals min]
unset_timing_derate
set late [output_arrivals max]
set ratio ""
dict for {port arrival} $early {
    if {![dict exists $late $port] || [dict get $late $port] <= 0} continue
    set value [expr {$arrival / [dict get $late $port]}]
    if {$ratio eq "" || $value < $ratio} {
        set ratio $value
        set ratio_port $port
    }
}
if {$ratio eq ""} { error "views: no register-to-output path at $corner" }
set report [open $prefix.timing.txt a]
puts $report [format "%s: outputs from registers, earliest over latest arrival %.3f (%s; %d outputs)" \
    $corner $ratio $ratio_port [dict size $early]]
close $report

# the view's arcs count from the block's clock pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $prefix.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
    write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_NAME).sdc
}
