set check clock_report
source [file join [file dirname [info script]] flat_session.tcl]

if {!$tree_built} { stop "no clock tree: the clk port drives $clock_loads register and gate pins ($session)" }
set max_insertion [limit MAX_INSERTION_PS 600]
set max_skew [limit MAX_SKEW_PS 100]
set max_tap_spread [limit MAX_TAP_SPREAD_PS 15]
sta::find_timing_cmd 1

# register and SRAM clock pins of clk
lassign [clock_pin_latencies] registers rams others
set counts {}
foreach instance [concat top $partitions] {
    dict set counts $instance [llength [lsearch -all -glob -index 0 $registers [expr {$instance eq "top" ? "*" : "$instance/*"}]]]
}
dict set counts top [expr {[dict get $counts top] - [tcl::mathop::+ {*}[lrange [dict values $counts] 1 end]]}]
if {[tcl::mathfunc::min {*}[dict values $counts]] == 0} { stop "a level has no register on clk: $counts" }

set failures 0
proc judge {name passed figure limit {note ""}} {
    if {!$passed} { incr ::failures }
    puts [format "%-30s %14s %14s  %s%s" $name $figure $limit [expr {$passed ? "pass" : "FAIL"}] $note]
}

puts "clock_report: $session"
puts "registers on clk: [join [lmap {key value} $counts {expr {"$key $value"}}] {, }]; [llength $rams] SRAM clock pins; $others clock pins of other clocks"
puts [format "%-30s %14s %14s  %s" figure value limit result]

# insertion delay, the latest arrival at a register
set latest [lindex [lsort -real -decreasing -index 2 $registers] 0]
set insertion [lindex $latest 2]
if {$corner eq "slow"} {
    judge "insertion delay" [expr {$insertion <= $max_insertion}] [format "%.1f ps" $insertion] "<= $max_insertion ps"
} else {
    judge "insertion delay" 1 [format "%.1f ps" $insertion] "slow only"
}
puts "  at [lindex $latest 0]"

# skew between the registers' mean arrivals; derates only move early against late
set middles [lmap register $registers { expr {([lindex $register 1] + [lindex $register 2]) / 2} }]
set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
set early_low [tcl::mathfunc::min {*}[lmap register $registers {lindex $register 1}]]
set derated [expr {$insertion - $early_low}]
if {$corner eq "slow"} {
    judge "skew over registers" [expr {$skew <= $max_skew}] [format "%.1f ps" $skew] "<= $max_skew ps"
} else {
    judge "skew over registers" 1 [format "%.1f ps" $skew] "slow only"
}
puts [format "  mean arrivals %.1f to %.1f ps, late max minus early min %.1f ps" \
    [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] $derated]
if {[llength $rams]} {
    set ram_middles [lmap ram $rams { expr {([lindex $ram 1] + [lindex $ram 2]) / 2} }]
    puts [format "  SRAM clock pins: mean arrivals %.1f to %.1f ps" [tcl::mathfunc::min {*}$ram_middles] [tcl::mathfunc::max {*}$ram_middles]]
}

# taps, read where each partition's clk pin enters its first cells
set taps {}
foreach instance $partitions {
    set tap [tap_latency $instance]
    if {![llength $tap]} { stop "no clock arrival inside $instance/clk" }
    lappend taps [list $instance {*}$tap]
    puts [format "  tap %-8s mean %7.1f ps, late %7.1f ps at %s" $instance \
        [expr {([lindex $tap 1] + [lindex $tap 2]) / 2}] [lindex $tap 2] [lindex $tap 0]]
}
set tap_middles [lmap tap $taps { expr {([lindex $tap 2] + [lindex $tap 3]) / 2} }]
set spread [expr {[tcl::mathfunc::max {*}$tap_middles] - [tcl::mathfunc::min {*}$tap_middles]}]
judge "tap arrival spread" [expr {$spread <= $max_tap_spread}] [format "%.1f ps" $spread] "<= $max_tap_spread ps"

# every pin of both trees, from the clock ports through buffers, gates and muxes to the clock pins
set tree {}
set front {}
foreach name {clk pclk} {
    lappend front [sta::find_pin $name]
}
while {[llength $front]} {
    set next {}
    foreach pin $front {
        set name [get_full_name $pin]
        if {[dict exists $tree $name]} continue
        dict set tree $name $pin
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} continue
                set to [$edge to_pin]
                if {[sta::is_clock $to]} { lappend next $to }
            }
            $edges finish
        }
    }
    set front $next
}
set slews {}
dict for {name pin} $tree {
    dict set slews $name [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
lassign [lsort -real -decreasing -stride 2 -index 1 $slews] worst_pin worst
if {[llength $clock_slew_limits]} {
    set slew_limit [tcl::mathfunc::min {*}[lmap entry $clock_slew_limits {lindex $entry 0}]]
    set over [llength [lmap slew [dict values $slews] {expr {$slew > $slew_limit ? 1 : [continue]}}]]
    judge "clock tree slew" [expr {$over == 0}] [format "%.1f ps" $worst] "<= $slew_limit ps" \
        "  ($over of [dict size $tree] pins over)"
} else {
    judge "clock tree slew" 1 [format "%.1f ps" $worst] "none in SDC" "  ([dict size $tree] pins)"
}
puts "  worst at $worst_pin"

puts "clock_report $corner $mode: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
