# Lane ready trunks
# lane0_ready and lane1_ready enter at the north edge near the centre and select the next head
# of every skid on their lane, up to 420 um away (skid0 and skid7). Placement's buffer tree
# for lane1_ready took 490 ps from the port to u_skid7 in twelve buffers of mixed strength,
# three of them driving about 100 um each, and the lane missed setup by 62.7 ps at SS (run
# T10, sign-off S10). Here each ready gets a trunk of repeaters along the north band, one every
# trunk_step um each way from its input buffer, and its loads are split into groups of at most
# group_loads within group_span um, each behind a buffer of its own at the group's centre that
# takes its input from the trunk repeater covering the group's x.
set ::ready_trunk_step 60.0
set ::ready_group_loads 24
set ::ready_group_span 20.0
set ::ready_trunk_cell BUFx12f_ASAP7_75t_SL
set ::ready_group_cell BUFx6f_ASAP7_75t_SL

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach cell [list $::ready_trunk_cell $::ready_group_cell] {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} { error "lane ready: no master $cell" }
}

# the lowest row above the partitions
set partition_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rsi_port"} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
}
set ready_row ""
foreach row [$block getRows] {
    set origin [lindex [$row getOrigin] 1]
    if {$origin < $partition_top} continue
    if {$ready_row eq "" || $origin < [lindex [$ready_row getOrigin] 1]} { set ready_row $row }
}
if {$ready_row eq ""} { error "lane ready: no row above the partitions" }

proc ready_span {group} {
    set xs [lmap pin $group { lindex $pin 1 }]
    set ys [lmap pin $group { lindex $pin 2 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc ready_groups {group} {
    lassign [ready_span $group] width height
    if {[llength $group] <= $::ready_group_loads && max($width, $height) <= $::ready_group_span} {
        return [list $group]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [ready_groups [lrange $sorted 0 [expr {$half - 1}]]] [ready_groups [lrange $sorted $half end]]]
}

proc ready_buffer {name cell x y input} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $output
    return $output
}

foreach port {lane0_ready lane1_ready} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "lane ready: no port $port" }
    # the net after the port's input buffer
    set root [$bterm getNet]
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set root [[[$iterm getInst] findITerm Y] getNet]
            break
        }
    }
    lassign [[$root getFirstOutput] getAvgXY] found root_x root_y
    if {!$found} { error "lane ready: $port has no input buffer" }

    # loads behind the placer's buffers, which go
    set sinks {}
    set old_buffers {}
    set todo [list $root]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend old_buffers $inst
                lappend todo [[$inst findITerm Y] getNet]
                continue
            }
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm [expr {$x / $units}] [expr {$y / $units}]]
        }
    }
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    foreach inst $old_buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }

    # trunk repeaters each way, as far as the farthest load
    set row_y [lindex [$ready_row getOrigin] 1]
    set start [expr {$root_x / $units}]
    set west_end $start
    set east_end $start
    foreach sink $sinks {
        set west_end [expr {min($west_end, [lindex $sink 1])}]
        set east_end [expr {max($east_end, [lindex $sink 1])}]
    }
    set trunk [dict create west [list [list $start $root]] east [list [list $start $root]]]
    foreach side {west east} sign {-1 1} end [list $west_end $east_end] {
        set previous $root
        set step 1
        while {abs($end - $start) > $step * $::ready_trunk_step - $::ready_trunk_step / 2} {
            set x [expr {$start + $sign * $step * $::ready_trunk_step}]
            set previous [ready_buffer ${port}_trunk_${side}_$step $::ready_trunk_cell [expr {$x * $units}] $row_y $previous]
            dict lappend trunk $side [list $x $previous]
            incr step
        }
    }

    # groups, each from the nearest trunk net on its side
    set groups [ready_groups $sinks]
    set index 0
    foreach group $groups {
        set x 0.0
        set y 0.0
        foreach pin $group {
            set x [expr {$x + [lindex $pin 1] / [llength $group]}]
            set y [expr {$y + [lindex $pin 2] / [llength $group]}]
        }
        set side [expr {$x < $start ? "west" : "east"}]
        set feed $root
        set best 1e9
        foreach tap [dict get $trunk $side] {
            lassign $tap tap_x tap_net
            if {abs($tap_x - $x) < $best} {
                set best [expr {abs($tap_x - $x)}]
                set feed $tap_net
            }
        }
        set output [ready_buffer ${port}_group_$index $::ready_group_cell [expr {$x * $units}] [expr {$y * $units}] $feed]
        foreach pin $group {
            [lindex $pin 0] connect $output
        }
        incr index
    }
    puts [format "lane ready: %s has %d loads in %d groups on %d trunk repeaters (%d buffers removed), from x %.0f to %.0f um" \
        $port [llength $sinks] [llength $groups] [expr {[llength [dict get $trunk west]] + [llength [dict get $trunk east]] - 2}] \
        [llength $old_buffers] $west_end $east_end]
}
detailed_placement
global_connect
