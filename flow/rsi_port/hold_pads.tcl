# Hold pads on the chain and time inputs, and on the other data inputs
# A hop input that is short of hold at the fast corner gets buffers in front of the latest
# pin of its shortest path that setup can afford them at, pin by pin. Hold repair pads only
# whole nets, and in the time hop every input net also feeds the 64-bit add's carry, whose
# setup cannot take the 65 ps (fast corner) that the inputs need.
# The other data inputs get the same pads up to 10 ps beyond the repair's margin. Their
# budgets count from the register at the mean clock arrival, which sign-off finds again on
# the routed tree: in run P10 the flow read at least +14.5 ps of hold at FF after global
# route, and sign-off -0.6 ps on mac_bytes[2] (S13), its only miss. Repair with a 25 ps margin
# everywhere ran out of buffers at the tree stage (5,603 endpoints, RSZ-0060).
set pad_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set pad_setup_cost 60.0
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
foreach {pad_ports pad_margin pad_label} [list \
        {cfg_in_req* cfg_in_rsp* time_in*} $hold_margin hop \
        {mac_* desc_ready scan_in*} [expr {$hold_margin + 10.0}] input] {
    set pads 0
    # the other inputs' endpoints are padded only for the paths from the inputs
    set pad_from [expr {$pad_label eq "hop" ? {} : [list -from [get_ports $pad_ports]]}]
    set ends [find_timing_paths -path_delay min -corner fast -slack_max $pad_margin -group_path_count 1000 -endpoint_path_count 1 \
        -from [get_ports $pad_ports]]
    set endpoints [lmap end $ends { get_full_name [get_property $end endpoint] }]
    foreach name $endpoints {
        set endpoint [get_pins $name]
        for {set round 0} {$round < 20} {incr round} {
            set path [lindex [find_timing_paths -path_delay min -corner fast {*}$pad_from -to $endpoint -group_path_count 1] 0]
            if {[get_property $path slack] >= $pad_margin} break
            set chosen {}
            foreach point [lreverse [get_property $path points]] {
                set pin [get_property $point pin]
                if {$pin eq $endpoint || [get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
                if {[get_property $pin slack_max] > $pad_setup_cost} {
                    set chosen $pin
                    break
                }
            }
            if {$chosen eq ""} break
            insert_buffer -load_pins $chosen -buffer_cell $pad_cell -buffer_name hold_pad
            incr pads
        }
    }
    puts "hold pads: $pads buffers on [llength $endpoints] $pad_label endpoints (margin $pad_margin ps)"
}
