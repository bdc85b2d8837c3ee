set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions and their clock pins, west to east
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rsi_port"} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    if {!$found} { error "clock: [$inst getName]/clk has no shape" }
    lappend taps [list $x $y $inst]
}
set taps [lsort -integer -index 0 $taps]
set count [llength $taps]
if {$count < 2 || ($count & ($count - 1))} {
    error "clock: the tree needs a power of two of partitions, found $count"
}
set partition_top [expr {[lindex [[lindex $taps 0 2] getLocation] 1] + [[[lindex $taps 0 2] getMaster] getHeight]}]

# branch points, level by level from the taps up to the root; each is the midpoint
# of the two below it, so every arm of a level has the same length
set levels [list [lmap tap $taps {lindex $tap 0}]]
while {[llength [lindex $levels 0]] > 1} {
    set above {}
    foreach {west east} [lindex $levels 0] { lappend above [expr {($west + $east) / 2}] }
    set levels [linsert $levels 0 $above]
}
set depth [expr {[llength $levels] - 1}]

# cells: one per level so that the arms match; the taps drive the partition's whole clock pin
set trunk_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx24_ASAP7_75t_L
# arms longer than this get evenly spaced repeaters, the same number on every arm of a level
set max_segment [expr {int(140 * $dbu)}]

# rows of the north band, lowest first
set band_rows {}
foreach row [$block getRows] {
    set origin [lindex [$row getOrigin] 1]
    if {$origin >= $partition_top} { lappend band_rows [list $origin $row] }
}
set band_rows [lsort -integer -index 0 $band_rows]

# one row per level, taps in the lowest: a buffer and a repeater at the same x never meet
proc place_clock_buffer {name cell x rows} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {origin row} [join $rows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set left [expr {[$box xMin] + round(($x - [$master getWidth] / 2.0 - [$box xMin]) / $site) * $site}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $origin
        $inst setPlacementStatus PLACED
        return $inst
    }
    error "clock: no band row for $name at x [expr {$x / 1000.0}]"
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# the clk port's loads are taken over by the root buffers
set port_net [[$block findBTerm clk] getNet]
set top_loads {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "rsi_port"} { lappend top_loads $iterm }
    $iterm disconnect
}

# trunk: a buffer at each branch point drives the arms to the next level
set root_x [lindex $levels 0 0]
set root [place_clock_buffer clk_trunk_0_0 $trunk_cell $root_x [lrange $band_rows $depth end]]
connect $root A $port_net
set drivers [list $root]
set trunk_nets {}
set arm_lengths {}
for {set level 1} {$level <= $depth} {incr level} {
    set next {}
    for {set parent 0} {$parent < [llength $drivers]} {incr parent} {
        set driver [lindex $drivers $parent]
        set parent_x [lindex $levels [expr {$level - 1}] $parent]
        set net [clock_net [string map {clk_trunk clk_arm} [$driver getName]]]
        connect $driver Y $net
        lappend trunk_nets $net
        foreach side {0 1} {
            set index [expr {2 * $parent + $side}]
            set child_x [lindex $levels $level $index]
            set arm [expr {abs($child_x - $parent_x)}]
            set segments [expr {max(1, int(ceil(double($arm) / $max_segment)))}]
            dict set arm_lengths $level $arm
            dict set arm_segments $level $segments
            set load_net $net
            for {set step 1} {$step < $segments} {incr step} {
                set x [expr {$parent_x + ($child_x - $parent_x) * $step / $segments}]
                set repeater [place_clock_buffer clk_trunk_${level}_${index}_repeat$step $trunk_cell $x [lrange $band_rows [expr {$depth - $level + 1}] end]]
                connect $repeater A $load_net
                set load_net [clock_net clk_arm_${level}_${index}_repeat$step]
                connect $repeater Y $load_net
                lappend trunk_nets $load_net
            }
            if {$level < $depth} {
                set buffer [place_clock_buffer clk_trunk_${level}_$index $trunk_cell $child_x [lrange $band_rows [expr {$depth - $level}] end]]
            } else {
                set buffer [place_clock_buffer clk_tap_[[lindex $taps $index 2] getName] $tap_cell $child_x $band_rows]
            }
            connect $buffer A $load_net
            lappend next $buffer
        }
    }
    set drivers $next
}

# taps: each tap buffer drives one partition's clock pin
set tap_nets {}
foreach tap $taps buffer $drivers {
    set net [clock_net [$buffer getName]_net]
    connect $buffer Y $net
    [[lindex $tap 2] findITerm clk] connect $net
    lappend tap_nets $net
}

# legalise the tree's buffers where they stand, then hold them there
set tree_buffers {}
foreach net [concat $trunk_nets $tap_nets] {
    lappend tree_buffers [[$net getFirstOutput] getInst]
}
foreach inst $tree_buffers { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $tree_buffers { $inst setPlacementStatus FIRM }

# global_connect skips cells that are held, so the buffers join the supply first
global_connect
foreach net [concat $trunk_nets $tap_nets] { $net setDoNotTouch 1 }
foreach inst $tree_buffers { $inst setDoNotTouch 1 }
foreach level [dict keys $arm_lengths] {
    puts [format "clock: level %d arm %.1f um in %d segment(s)" $level \
        [expr {[dict get $arm_lengths $level] / double($dbu)}] [dict get $arm_segments $level]]
}

# The top's own registers hang on eight local roots, one beside each tap buffer and fed from
# the same arm through a small buffer (the arm is held, and the balance below inserts its
# delay at each root's input), each root taking the registers and clock gates nearest its tap in x. With one root
# beside the trunk's root, the tree builder grew a single tree along the 1,117 um band, and
# run T9's merger registers in the east came 94 ps after the partitions' mean latency on
# global routes, through a chain of buffers that ran east, back west and east again.
# clock_balance.tcl sets each root's delay once the trees are built.
set top_cell BUFx12f_ASAP7_75t_L
set top_nets {}
set top_roots {}
foreach tap $taps buffer $drivers {
    set partition [lindex $tap 2]
    set feed [place_clock_buffer clk_top_feed_[$partition getName] BUFx4f_ASAP7_75t_L [lindex $tap 0] $band_rows]
    set arm [[$buffer findITerm A] getNet]
    $arm setDoNotTouch 0
    connect $feed A $arm
    $arm setDoNotTouch 1
    set feed_net [clock_net clk_top_feed_[$partition getName]_net]
    connect $feed Y $feed_net
    $feed setDoNotTouch 1
    set root [place_clock_buffer clk_top_root_[$partition getName] $top_cell [lindex $tap 0] $band_rows]
    connect $root A $feed_net
    set net [clock_net clk_top_[$partition getName]]
    connect $root Y $net
    lappend top_nets $net
    lappend top_roots $root
}
foreach iterm $top_loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set nearest 0
    for {set index 1} {$index < [llength $taps]} {incr index} {
        if {abs($x - [lindex $taps $index 0]) < abs($x - [lindex $taps $nearest 0])} { set nearest $index }
    }
    $iterm connect [lindex $top_nets $nearest]
}
foreach net $top_nets {
    puts "clock: [expr {[llength [$net getITerms]] - 1}] top loads on [$net getName]"
}

# The lockup latches ahead of each partition's scan inputs are clocked from that
# partition's tap, through a buffer beside the tap buffer. On the top's own tree they
# opened up to 165 ps after the mean arrival, and scan_in then missed the partition's
# budget by 90 ps. The buffer's input adds under 1 fF to an arm, which moves its tap by
# less than 1 ps.
set lockup_cell BUFx4f_ASAP7_75t_L
set lockups {}
foreach tap $taps buffer $drivers {
    set partition [lindex $tap 2]
    set latches {}
    foreach iterm [$partition getITerms] {
        if {![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver ne "NULL" && [string match DLL* [[[$driver getInst] getMaster] getName]]} {
            lappend latches [$driver getInst]
        }
    }
    if {![llength $latches]} continue
    set lockup [place_clock_buffer clk_lockup_[$partition getName] $lockup_cell [lindex $tap 0] $band_rows]
    set arm [[$buffer findITerm A] getNet]
    $arm setDoNotTouch 0
    connect $lockup A $arm
    $arm setDoNotTouch 1
    set net [clock_net clk_lockup_[$partition getName]_net]
    connect $lockup Y $net
    # Latches that stand far from the tap get a second buffer at their centre: in run T10
    # those of u_port4 stood 65 um west of it, in the central channel, and their clock pins
    # saw 74.2 ps of slew at the typical corner (60 allowed).
    set xs [lmap latch $latches { lindex [$latch getLocation] 0 }]
    set ys [lmap latch $latches { lindex [$latch getLocation] 1 }]
    set latch_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set latch_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$lockup getLocation] lockup_x lockup_y
    set distance [expr {(abs($latch_x - $lockup_x) + abs($latch_y - $lockup_y)) / 1000.0}]
    set latch_net $net
    if {$distance > 25.0} {
        set near [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] clk_lockup_[$partition getName]_near]
        $near setLocation [expr {int($latch_x)}] [expr {int($latch_y)}]
        $near setPlacementStatus PLACED
        connect $near A $net
        set latch_net [clock_net clk_lockup_[$partition getName]_near_net]
        connect $near Y $latch_net
        lappend lockups $near $latch_net
        puts [format "clock: lockup latches of %s %.0f um from their tap, with a buffer beside them" [$partition getName] $distance]
    }
    foreach latch $latches {
        [$latch findITerm CLK] disconnect
        connect $latch CLK $latch_net
    }
    lappend lockups $lockup $net
    puts "clock: [llength $latches] lockup latches of [$partition getName] on its tap"
}
global_connect
foreach object $lockups { $object setDoNotTouch 1 }

# The trunk's resistance sets most of its delay, so its M6 and M7 wires take 0.16 um, the
# next width those layers allow, with the spacing such a width needs. At the slow corner the
# taps then come about 45 ps earlier after global routing.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach net $trunk_nets { $net setNonDefaultRule [$block findNonDefaultRule clock_trunk] }

# A clock gate with a tree below it has its clock pin well ahead of its registers, and its
# enable loses that time. The merger's skid gates, whose enables come from lane_ready, were
# 170 ps ahead of their registers at the slow corner. So a gate that drives more than
# gate_fanout registers is cloned, the clones splitting its registers by position, and every
# such gate drives its registers directly without a tree.
set gate_cell ICGx4_ASAP7_75t_R
set gate_fanout 24
set gate_master [[ord::get_db] findMaster $gate_cell]
set ::cloned_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^(SDF|DFF|DLL)} [[$load getMaster] getName]]} {
            set loads {}
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    set count [expr {int(ceil([llength $loads] / double($gate_fanout)))}]
    if {$count < 2} continue

    set loads [lsort -integer -index 1 $loads]
    set size [expr {int(ceil([llength $loads] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        if {$index == 0} {
            set gate $inst
            set net $gated
            $gate swapMaster $gate_master
        } else {
            set gate [odb::dbInst_create $block $gate_master "[$inst getName]_clone$index"]
            foreach pin {CLK ENA SE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set net [clock_net "[$gated getName]_clone$index"]
            [$gate findITerm GCLK] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        lappend ::cloned_nets [$net getName]
    }
}
detailed_placement
global_connect
puts "clock: [llength $::cloned_nets] gated nets of at most $gate_fanout registers, each driven by its own $gate_cell"

# The tree builder grows the top's trees below these roots and below every clock gate
# under them that still drives a tree, and leaves the trunk, the taps and the cloned gates
# as built. Its own root rule is left off, since the trunk has its rule and the top's root
# nets are short.
proc gated_nets {net} {
    set found [list [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL" && [$gated getName] ni $::cloned_nets} { lappend found {*}[gated_nets $gated] }
    }
    return $found
}
set tree_roots [gated_nets [[$block findBTerm pclk] getNet]]
foreach net $top_nets { lappend tree_roots {*}[gated_nets $net] }
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -clk_nets $tree_roots]
puts "clock: trunk [llength $trunk_nets] nets, [llength $tap_nets] taps, [llength $tree_roots] nets for the tree builder"

# wire estimates for the tree builder: the trunks route on M6 and M7
set_wire_rc -clock -layer M6
