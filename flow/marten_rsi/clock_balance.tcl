source $::env(FLOW_DIR)/marten_rsi/clock_figures.tcl

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
report_clock_figures "after the tree builder"

# long leaves
# The tree builder left leaves on the north band up to 250 um long (run T6: 208 ps of
# clock-pin slew at the typical corner, against the specification's 60). The sinks of a leaf
# longer than 30 um are split into 15 um squares, each behind a buffer of its own at its
# centre, ahead of the balancing below. Split at 60 um into 30 um squares, run T7 still had
# 32 pins over, up to 86 ps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaf_sinks {}
foreach pin [all_registers -clock_pins] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend leaf_sinks [$net getName] [list $pin $x $y]
}
set leaf_buffers 0
dict for {name sinks} $leaf_sinks {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$span <= 30.0} continue
    set squares {}
    foreach sink $sinks {
        dict lappend squares "[expr {int([lindex $sink 1] / $units / 15.0)}] [expr {int([lindex $sink 2] / $units / 15.0)}]" $sink
    }
    dict for {square members} $squares {
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] / double($units)}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members] / double($units)}]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap member $members { lindex $member 0 }] \
            -location [list $x $y] -buffer_name clk_leaf -net_name clk_leaf_net
        incr leaf_buffers
    }
}
foreach net [$block getNets] {
    if {[string match clk_leaf_net* [$net getName]]} { $net setSigType CLOCK }
}
detailed_placement
estimate_parasitics -placement
puts "clock: $leaf_buffers buffers on leaves longer than 30 um"
report_clock_figures "after the leaf split"

# The trunk, the tap drivers and the top's own tree go to SLVT before they are balanced.
# Run T7 measured 634 ps of insertion flat at SS against the specification's 600, with about
# 300 ps from the clk pin to the taps in LVT.
source $::env(FLOW_DIR)/common/clock_vt.tcl
clock_vt_slvt
estimate_parasitics -placement
report_clock_figures "in SLVT"

# The top's own tree is balanced on global routes. Balanced on placement estimates, it came
# out 35 ps later and the taps 36 ps earlier at the end of global route, and hold on the
# descriptor buses then took about 2,700 buffers at the fast corner.
# These global routes give the balance its wire estimates only; the global route stage
# judges overflow. Run T8 stopped here on GRT-0116 with leaves split at 60 um, and the same
# placement with the split at 30 um routed here without overflow (diagnosis run of T8's
# placement), so overflow is reported to a file and the stage goes on.
pin_access
global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/4_cts_congestion.rpt
# the trunk's arms take their corridors over the partitions (trunk_route.tcl); an empty
# incremental route writes their global routes to the database
source $::env(FLOW_DIR)/marten_rsi/trunk_route.tcl
route_trunk_corridors $::env(RESULTS_DIR)/4_cts_trunk_segments.txt
global_route -start_incremental
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_clock_figures "on global routes"

# load pins from a local root (clk_top_root_*) down to a register's clock pin
proc clock_path {iterm} {
    set loads {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { error "clock balance: [$inst getName] is neither a buffer nor a clock gate" }
        set loads [linsert $loads 0 [$inst getName]/[[$input getMTerm] getName]]
        if {[string match clk_top_root_* [$inst getName]]} break
        set iterm $input
    }
    return $loads
}

# mean latency of each group of registers at a corner, in ps
proc group_means {groups corner} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set means {}
    dict for {key pins} $groups {
        dict set means $key [mean [lmap pin $pins {expr {[dict get $latencies $pin $corner] * 1e12}}]]
    }
    return $means
}

# The top's registers are grouped by the clock gate nearest them. A common delay ahead of
# each local root brings its latest group to the partitions' mean register latency at the
# slow corner, and each other group gets its own delay at the top of its branch (above its
# gate, so that the gate's enable keeps its timing). The tree builder balances gated
# branches only against themselves, so the common delay alone would leave them apart.
# The target is the taps' arrival plus the mean register latency that the partition's view
# session measured. Up to run T16 it was the taps plus the view's longest clock path (293 ps
# at SS against a mean of 236 ps): in S17 the top's registers then reached 541.9 ps flat,
# 24 ps after the partitions' latest registers, and the register skew over the flat design
# was 114.9 ps (limit 100).
set slow [lindex [corner_names] 0]
set target [partition_mean_latency $slow]
puts [format "clock balance: target %.1f ps at %s (partitions' latest registers at %.1f ps)" \
    $target $slow [partition_latency $slow]]
set groups {}
set paths {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set path [clock_path [sta::sta_to_db_pin $pin]]
    if {![string match clk_top_root_*/A [lindex $path 0]]} continue
    set gate "direct [file dirname [lindex $path 0]]"
    foreach load $path {
        if {[string match */CLK $load]} { set gate [file dirname $load] }
    }
    dict lappend groups $gate $pin
    dict set paths $pin $path
}

# a group's own pin: the first load pin from the root that all its registers share and no
# other group uses
set anchors {}
dict for {key pins} $groups {
    set common [dict get $paths [lindex $pins 0]]
    foreach pin $pins {
        set path [dict get $paths $pin]
        set length 0
        while {$length < [llength $common] && [lindex $common $length] eq [lindex $path $length]} { incr length }
        set common [lrange $common 0 [expr {$length - 1}]]
    }
    set others {}
    dict for {other other_pins} $groups {
        if {$other eq $key} continue
        foreach pin $other_pins { lappend others {*}[dict get $paths $pin] }
    }
    set anchor ""
    foreach load $common {
        if {$load ni $others} { set anchor $load; break }
    }
    # such a group follows its root's common delay only
    if {$anchor eq ""} {
        puts "clock balance: registers under $key share every pin of their branch with others, and take their root's delay only"
        continue
    }
    dict set anchors $key $anchor
}

proc add_delays {anchors counts} {
    global_route -start_incremental
    dict for {key count} $counts {
        set anchor [dict get $anchors $key]
        lassign [[sta::sta_to_db_pin [sta::find_pin $anchor]] getAvgXY] found x y
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $anchor] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name clk_balance -net_name clk_balance_net
        }
    }
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

# delay buffers in rounds, each taking about three quarters of what the step measured so far
# asks for, until every group is within half a step of the target
proc balance {anchors groups target corner} {
    set before [group_means $groups $corner]
    set means $before
    set added [dict map {key mean} $before { expr 0 }]
    for {set round 0} {$round < 8} {incr round} {
        set counts [dict map {key mean} $means {
            set count [dict get $added $key]
            if {$count == 0} {
                expr {$target - $mean > 5.0 ? 1 : 0}
            } else {
                set need [expr {($target - $mean) / (($mean - [dict get $before $key]) / $count)}]
                expr {$need < 0.5 ? 0 : ($need < 2.5 ? int(round($need)) : int(round(0.75 * $need)))}
            }
        }]
        if {[tcl::mathop::+ {*}[dict values $counts]] == 0} break
        add_delays $anchors $counts
        dict for {key count} $counts { dict incr added $key $count }
        set means [group_means $groups $corner]
    }
    dict for {key mean} $means {
        puts [format "clock balance: %-40s %4d registers at %-40s %3d buffers, %.1f -> %.1f ps (target %.1f)" \
            $key [llength [dict get $groups $key]] [dict get $anchors $key] [dict get $added $key] \
            [dict get $before $key] $mean $target]
    }
}

set means [group_means $groups $slow]
set root_anchors {}
set root_groups {}
dict for {key mean} $means {
    set root [lindex [dict get $paths [lindex [dict get $groups $key] 0]] 0]
    if {![dict exists $root_groups $root] || $mean > [dict get $means [dict get $root_groups $root]]} {
        dict set root_groups $root $key
    }
}
dict for {root key} $root_groups {
    dict set root_anchors $root $root
    dict set root_groups $root [dict get $groups $key]
}
balance $root_anchors $root_groups $target $slow
balance $anchors [dict filter $groups script {key pins} { dict exists $anchors $key }] $target $slow

# repair on the global routes as well, so that the global route stage starts where this
# one ends; the SDC is read again first, since port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
check_placement -verbose
report_clock_figures "after repair"
