set check flat_reports
source [file join [file dirname [info script]] flat_session.tcl]

if {!$parasitics} { stop "no SPEF given: the reports are drawn from the extracted design only" }
if {!$tree_built} { stop "no clock tree: the clk port drives $clock_loads register and gate pins" }
set out [setting REPORT_DIR]
file mkdir $out
file delete {*}[glob -nocomplain $out/*]
sta::find_timing_cmd 1

proc table {name header} {
    set channel [open $::out/$name w]
    puts $channel [join $header \t]
    return $channel
}

proc name_of {object} {
    if {$object eq "" || $object eq "NULL"} { return - }
    return [get_full_name $object]
}

# paths that start or end on an SRAM take its fakeram timing (clock to output, setup and hold)
proc on_sram {pin} {
    set instance [$pin instance]
    return [expr {$instance ne "NULL" && [string match fakeram* [get_property $instance ref_name]]}]
}

# slack, start, end, clocks and the SRAM mark of one path end
proc facts {end} {
    if {$end eq ""} { return [list none - - - - -] }
    set start [[[$end path] start_path] pin]
    set stop [$end pin]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    return [list [format %.1f [ps [$end slack]]] [get_full_name $start] [get_full_name $stop] \
        [expr {$launch eq "NULL" ? "-" : [get_name $launch]}] [expr {$capture eq "NULL" ? "-" : [get_name $capture]}] \
        [expr {[on_sram $start] || [on_sram $stop] ? "estimate" : "-"}]]
}

set path_format {-format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1}
sta::parse_report_path_options $check path_format full 0
proc path_text {end} {
    sta::redirect_string_begin
    sta::report_path_ends [list $end]
    return [sta::redirect_string_end]
}

proc write_paths {file label texts} {
    set channel [open $::out/$file a]
    foreach text $texts {
        puts $channel "==== $label"
        puts $channel $text
    }
    close $channel
}

# The worst constrained path end of a search, as its facts and its report, or empty. The
# next search frees the path ends of this one, so nothing of them is kept.
proc worst {side args} {
    set found ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        if {[$end is_unconstrained]} continue
        if {$found eq "" || [$end slack] < [$found slack]} { set found $end }
    }
    if {$found eq ""} { return {} }
    return [list [facts $found] [path_text $found]]
}

proc lower {one other} {
    if {![llength $one]} { return $other }
    if {![llength $other] || [lindex $one 0 0] <= [lindex $other 0 0]} { return $one }
    return $other
}

# worst endpoints over every path group
set count [setting ENDPOINT_COUNT 20]
set endpoints [table endpoints.tsv {check rank slack_ps startpoint endpoint launch capture sram}]
foreach side {max min} label {setup hold} {
    set ends {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        if {![$end is_unconstrained]} { lappend ends $end }
    }
    set ends [lrange $ends 0 [expr {$count - 1}]]
    if {[llength $ends] < $count} { stop "only [llength $ends] constrained $label endpoints" }
    set rank 0
    foreach end $ends {
        incr rank
        lassign [facts $end] slack start stop launch capture sram
        puts $endpoints [join [list $label $rank $slack $start $stop $launch $capture $sram] \t]
        set text [path_text $end]
        write_paths paths_$label.rpt "$label $rank" [list $text]
        if {$rank == 1} { write_paths worst_$label.rpt "$label 1" [list $text] }
    }
}
close $endpoints

# hops between neighbours, the west end first. A hop's figure is the worse of the paths out
# through the sender's pins and in through the receiver's, since the scan hops pass a lockup
# latch at the top between the two.
set buses {
    request {cfg_in_req* cfg_out_req*}
    response {cfg_in_rsp* cfg_out_rsp*}
    time {time_in* time_out*}
    scan {scan_in* scan_out*}
}
# u_port0's response input is tied low; the last partition's request and time outputs have no load
set open_hops [list "0 response" "[llength $partitions] request" "[llength $partitions] time"]
set hops [table hops.tsv {boundary sender receiver bus check slack_ps startpoint endpoint launch capture sram}]
set missing {}
for {set boundary 0} {$boundary <= [llength $partitions]} {incr boundary} {
    set sender [expr {$boundary == 0 ? "top" : [lindex $partitions $boundary-1]}]
    set receiver [expr {$boundary == [llength $partitions] ? "top" : [lindex $partitions $boundary]}]
    dict for {bus patterns} $buses {
        lassign $patterns inputs outputs
        foreach side {max min} label {setup hold} {
            set found {}
            if {$sender ne "top"} {
                set found [lower $found [worst $side -through [get_pins $sender/$outputs]]]
            }
            if {$receiver ne "top"} {
                set found [lower $found [worst $side -through [get_pins $receiver/$inputs]]]
            }
            if {![llength $found]} {
                if {"$boundary $bus" ni $open_hops} { lappend missing "$label $bus $sender -> $receiver" }
                set found [list [facts ""] {}]
            }
            puts $hops [join [list $boundary $sender $receiver $bus $label {*}[lindex $found 0]] \t]
            write_paths hops.rpt "$label $bus $sender -> $receiver" [lrange $found 1 1]
        }
    }
}
close $hops
if {[llength $missing]} { stop "no path on [llength $missing] hops: [join $missing {, }]" }

# descriptor buses into the merger
set descriptors [table descriptors.tsv {partition check slack_ps startpoint endpoint launch capture sram}]
foreach instance $partitions {
    foreach side {max min} label {setup hold} {
        set found [worst $side -through [get_pins "$instance/desc_valid $instance/desc_data*"]]
        if {![llength $found]} { stop "no $label path from $instance/desc_data into the merger" }
        lassign $found row text
        if {![string match u_merger/* [lindex $row 2]]} { stop "$instance's descriptor ends outside the merger, at [lindex $row 2]" }
        puts $descriptors [join [list $instance $label {*}$row] \t]
        write_paths descriptors.rpt "$label $instance -> merger" [list $text]
    }
}
close $descriptors

# lane ready back out of the merger into each partition
set ready [table ready.tsv {partition check slack_ps startpoint endpoint launch capture sram}]
foreach instance $partitions {
    foreach side {max min} label {setup hold} {
        set found [worst $side -through [get_pins $instance/desc_ready]]
        if {![llength $found]} { stop "no $label path into $instance/desc_ready" }
        lassign $found row text
        puts $ready [join [list $instance $label {*}$row] \t]
        write_paths ready.rpt "$label merger -> $instance" [list $text]
    }
}
close $ready

# clock arrivals: each partition's tap, and its registers' insertion and skew
lassign [clock_pin_latencies] registers rams others
set clocks [table clock.tsv {level tap_pin tap_early_ps tap_late_ps tap_mean_ps registers latest_ps latest_pin mean_low_ps mean_high_ps skew_ps sram_mean_low_ps sram_mean_high_ps}]
foreach instance [concat $partitions marten_rsi] {
    if {$instance eq "marten_rsi"} {
        set own [lmap register $registers {expr {[regexp {^u_port\d+/} [lindex $register 0]] ? [continue] : $register}}]
        set own_rams [lmap ram $rams {expr {[regexp {^u_port\d+/} [lindex $ram 0]] ? [continue] : $ram}}]
        set tap [list - - - -]
    } else {
        set own [lsearch -all -inline -glob -index 0 $registers $instance/*]
        set own_rams [lsearch -all -inline -glob -index 0 $rams $instance/*]
        set tap [tap_latency $instance]
        if {![llength $tap]} { stop "no clock arrival inside $instance/clk" }
        lassign $tap pin early late
        set tap [list $pin [format %.2f $early] [format %.2f $late] [format %.2f [expr {($early + $late) / 2}]]]
    }
    if {![llength $own]} { stop "$instance has no register on clk" }
    set latest [lindex [lsort -real -decreasing -index 2 $own] 0]
    set middles [lmap register $own {expr {([lindex $register 1] + [lindex $register 2]) / 2}}]
    set low [tcl::mathfunc::min {*}$middles]
    set high [tcl::mathfunc::max {*}$middles]
    set ram_range [list - -]
    if {[llength $own_rams]} {
        set ram_middles [lmap ram $own_rams {expr {([lindex $ram 1] + [lindex $ram 2]) / 2}}]
        set ram_range [list [format %.1f [tcl::mathfunc::min {*}$ram_middles]] [format %.1f [tcl::mathfunc::max {*}$ram_middles]]]
    }
    puts $clocks [join [list $instance {*}$tap [llength $own] [format %.1f [lindex $latest 2]] [lindex $latest 0] \
        [format %.1f $low] [format %.1f $high] [format %.1f [expr {$high - $low}]] {*}$ram_range] \t]
}
close $clocks

# each partition's own paths, launched and captured inside it
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
    if {[regexp {^(u_port\d+)/} [get_full_name $pin] -> instance]} { dict lappend clock_pins $instance $pin }
}
set own [table partitions.tsv {partition check slack_ps startpoint endpoint launch capture sram}]
foreach instance $partitions {
    if {![dict exists $clock_pins $instance]} { stop "$instance has no register clock pins" }
    foreach side {max min} label {setup hold} {
        set found ""
        foreach end [find_timing_paths -path_delay $side -from [dict get $clock_pins $instance] \
                -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$end is_unconstrained] || ![string match $instance/* [get_full_name [$end pin]]]} continue
            if {$found eq "" || [$end slack] < [$found slack]} { set found $end }
        }
        if {$found eq ""} { stop "no $label path inside $instance" }
        puts $own [join [list $instance $label {*}[facts $found]] \t]
        write_paths partitions.rpt "$label inside $instance" [list [path_text $found]]
    }
}
close $own

set channel [open $out/session.txt w]
puts $channel "session: $session"
puts $channel "top netlist: $top_netlist"
puts $channel "partition netlist: $partition_netlist"
puts $channel "top parasitics: $top_spef"
puts $channel "partition parasitics: $partition_spef"
puts $channel "complete"
close $channel
puts "flat_reports $corner $mode: written to $out"
