# ECO on the routed top: threshold-voltage swaps only
#
# Each swap exchanges a cell for its twin of another threshold voltage. The twins share
# their footprint and pins, so the routed wires stay as they are and only the GDS changes.
# The list belongs to one route and comes from that route's whole sign-off run, each swap
# timed first in a scratch session on that run's netlist and parasitics at SS and at FF.
# Run T15e took seven swaps from S16 (runs/top_route.rst, "ECO on T15"). The netlist of run
# T16 (lane output stages) has other instances, and its first pass has no list.
#
# A swap whose instance is missing or no longer has the expected cell stops the stage: the
# list then belongs to another route and is to be made again from that route's sign-off.

set eco_vt_swaps {
}

proc eco_vt_apply {swaps} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach {name from to} $swaps {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco_vt: no instance $name" }
        set master [[$inst getMaster] getName]
        if {$master ne $from} { error "eco_vt: $name is $master, not $from" }
        set target [$db findMaster $to]
        if {$target eq "NULL"} { error "eco_vt: no cell $to" }
        if {[$target getWidth] != [[$inst getMaster] getWidth] || [$target getHeight] != [[$inst getMaster] getHeight]} {
            error "eco_vt: $to and $from differ in size"
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {![$inst swapMaster $target]} { error "eco_vt: $name could not take $to" }
        $inst setDoNotTouch $held
        incr count
    }
    puts "eco_vt: $count cells swapped to another threshold voltage"
}

eco_vt_apply $eco_vt_swaps
