# Clock pins moved onto a branch of the built tree, each group behind a buffer of its own
# placed at the branch point, so that its wire loads no other branch. Only branches that the
# clock reaches through no clock gate are taken.
proc ungated {inst} {
    while {1} {
        set driver ""
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set inst $driver
    }
}

proc hang_on_branch {pins target name} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $pins]}]
        set y [expr {$y + $pin_y / [llength $pins]}]
    }
    # the branch nearest the target arrival, a ps for every 3 um of wire
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    set best_cost 1e12
    foreach branch $::clock_branches {
        lassign $branch net arrival branch_x branch_y
        set distance [expr {(abs($branch_x - $x) + abs($branch_y - $y)) / double($units)}]
        set cost [expr {$target - $arrival + $distance / 3.0}]
        if {$arrival <= $target && $cost < $best_cost} {
            set best $branch
            set best_cost $cost
        }
    }
    if {![llength $best]} { set best [lindex [lsort -real -index 1 $::clock_branches] 0] }
    lassign $best branch_net arrival branch_x branch_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    $buffer setLocation $branch_x $branch_y
    $buffer setPlacementStatus PLACED

    # A group more than 20 um from its branch gets a second buffer at its centre. Run R3 had
    # only the one at the branch, and its SRAM clock pins up to 111 um away saw 169 ps of slew.
    set distance [expr {(abs($branch_x - $x) + abs($branch_y - $y)) / double($units)}]
    if {$distance > 20.0} {
        set near [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_near]
        set near_net [odb::dbNet_create $block ${name}_near_net]
        $near_net setSigType CLOCK
        [$near findITerm A] connect $net
        [$near findITerm Y] connect $near_net
        foreach pin $pins {
            $pin disconnect
            $pin connect $near_net
        }
        $near setLocation [expr {int($x)}] [expr {int($y)}]
        $near setPlacementStatus PLACED
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# long leaves
# Gated leaves of the descriptor spanned up to 64 um with 7 to 14 sinks (run P4: 75 clock
# pins over the specification's 60 ps at the typical corner, up to 153 ps). The span counts
# the leaf's driver: in run P6 every leaf still over the limit (85 pins, up to 133 ps) had its
# sinks within 18 um of each other and its driver 31 to 64 um away.
# Run P7 put a buffer at the centre of each 15 um square of sinks below the driver. Slew then
# passed, but the extra stage made nine descriptor output registers up to 67.8 ps later than
# the port registers' mean at SS (56 allowed). So a leaf driven by a tree buffer now keeps its
# stage count: the buffer moves to the centre of its largest square of sinks, and each other
# square gets a copy of it on the same input net, at its own centre. A leaf whose driver is no
# buffer (a clock gate), or that has loads other than registers and the tree builder's dummy
# loads, still gets the buffers of run P7.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaf_sinks {}
foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    dict lappend leaf_sinks [$net getName] [list $pin $x $y]
}
set leaf_buffers 0
set leaf_moves 0
set leaf_copies 0
dict for {name sinks} $leaf_sinks {
    set leaf [$block findNet $name]
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$span <= 30.0} continue
    set squares {}
    foreach sink $sinks {
        dict lappend squares "[expr {int([lindex $sink 1] / $units / 15.0)}] [expr {int([lindex $sink 2] / $units / 15.0)}]" $sink
    }
    # largest square first
    set groups [lsort -integer -decreasing -index 0 [lmap {square members} $squares { list [llength $members] $members }]]
    set tree_buffer 0
    if {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm A]
        # the tree builder's dummy loads (clkload*) go with the buffer
        set dummies {}
        set loads 0
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[string match clkload* [[$iterm getInst] getName]]} {
                lappend dummies [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {[string match BUF* [[$driver_inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"
            && $loads == [llength $sinks]} {
            set tree_buffer 1
        }
    }
    set index 0
    foreach group $groups {
        set members [lindex $group 1]
        set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
        if {!$tree_buffer} {
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [lmap member $members { lindex $member 0 }] \
                -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name clk_leaf -net_name clk_leaf_net
            incr leaf_buffers
        } elseif {$index == 0} {
            foreach inst [concat [list $driver_inst] $dummies] {
                $inst setLocation [expr {int($x)}] [expr {int($y)}]
                $inst setPlacementStatus PLACED
            }
            incr leaf_moves
        } else {
            set copy [odb::dbInst_create $block [$driver_inst getMaster] "[$driver_inst getName]_copy$index"]
            set copy_net [odb::dbNet_create $block "${name}_copy$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [$input getNet]
            [$copy findITerm Y] connect $copy_net
            foreach member $members {
                set pin [sta::sta_to_db_pin [lindex $member 0]]
                $pin disconnect
                $pin connect $copy_net
            }
            $copy setLocation [expr {int($x)}] [expr {int($y)}]
            $copy setPlacementStatus PLACED
            incr leaf_copies
        }
        incr index
    }
}
foreach net [$block getNets] {
    if {[string match clk_leaf_net* [$net getName]]} { $net setSigType CLOCK }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "clock: leaves longer than 30 um: $leaf_moves tree buffers moved to their sinks, $leaf_copies copies beside them, $leaf_buffers buffers below clock gates"
set latencies {}
foreach pin [sta::all_registers -clock_pins -edge_triggered] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    lappend latencies [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

set ::clock_branches {}
foreach inst [get_cells -filter "ref_name =~ BUF*" clkbuf_*] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![ungated $db_inst]} continue
    set output [get_pins -of_objects $inst -filter "direction == output"]
    lassign [$db_inst getLocation] x y
    lappend ::clock_branches [list [[$db_inst findITerm Y] getNet] [get_property $output arrival_max_rise] $x $y]
}
if {![llength $::clock_branches]} {
    error "clock: no ungated tree buffers found"
}

# SRAMs on an early branch
# Every SRAM input needs 50 ps of hold, 55 with the derate of a typical-only view. A branch
# that reaches the SRAMs about 100 ps (slow corner) ahead of the registers' mean meets it
# with the clock instead of hold buffers, and costs the paths into the SRAMs that time,
# which have over 200 ps of slack; the paths out of them gain it.
set index 0
foreach entry $::sram_clocks {
    hang_on_branch [list [[lindex $entry 0] findITerm clk]] [expr {$mean - 100.0 - 30.0}] sram_clock_$index
    incr index
}

# time hop registers at the mean
# The time inputs arrive up to 65 ps before the mean arrival at the fast corner, and the tree
# builder left these registers about 65 ps after it at the slow corner. They are clocked at
# the mean, in groups of 8 by place, so that their hold needs less padding than the add
# that feeds them can afford.
set time_registers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_time_hop/time_out*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        lappend time_registers [list [$inst findITerm CLK] [lindex [$inst getLocation] 0]]
    }
}
set time_registers [lsort -integer -index 1 $time_registers]
for {set group 0} {$group * 8 < [llength $time_registers]} {incr group} {
    set pins [lmap entry [lrange $time_registers [expr {$group * 8}] [expr {$group * 8 + 7}]] { lindex $entry 0 }]
    hang_on_branch $pins [expr {$mean - 40.0}] time_clock_$group
}
global_connect
detailed_placement

estimate_parasitics -placement
puts [format "clock: register mean latency %.1f ps (slow)" $mean]
foreach entry $::sram_clocks {
    set inst [lindex $entry 0]
    puts [format "clock: %s at %.1f ps" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
}
set hop_latencies {}
foreach entry $time_registers {
    lappend hop_latencies [get_property [get_pins "[[[lindex $entry 0] getInst] getName]/CLK"] arrival_max_rise]
}
puts [format "clock: time hop registers from %.1f to %.1f ps" [tcl::mathfunc::min {*}$hop_latencies] [tcl::mathfunc::max {*}$hop_latencies]]

source $::env(FLOW_DIR)/rsi_port/scan_order.tcl

# port budgets follow the built tree, so the SDC is read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# The chain and time inputs arrive 560 ps late and, at the fast corner, 65 ps early, and the
# time hop's 64-bit add lies between them and its register. Hold repair pads these inputs only
# where setup has room, so setup is repaired first against inputs 90 ps later than the budget
# (120 ps left the add 35 ps short).
set outside [at_mean_arrival clk]
set hops_in [get_ports {cfg_in_req* cfg_in_rsp* time_in*}]
set_input_delay {*}$outside -max 650 $hops_in
repair_timing_helper -setup -skip_last_gasp
set_input_delay {*}$outside -max 560 $hops_in

# The repair pads whole nets for hold and took the add's setup with them, so the hop inputs
# are left out of its hold repair and padded pin by pin afterwards (hold_pads.tcl).
set_false_path -hold -from $hops_in
repair_timing_helper
unset_path_exceptions -hold -from $hops_in
source $::env(FLOW_DIR)/rsi_port/hold_pads.tcl
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/stage_report.tcl
stage_report 4_cts
