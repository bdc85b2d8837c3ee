# ECO on the routed top: threshold-voltage swaps only
#
# Each swap exchanges a cell for its twin of another threshold voltage. The twins share
# their footprint and pins, so the routed wires stay as they are and only the GDS changes.
# The list belongs to one route. This one is run T17's, timed in scratch sessions on T17's
# final database and parasitics with the sign-off SDC, func and shift at SS and FF
# (runs/top_route.rst, "ECO on T17"):
#
# - two output-port buffers drove their ports with up to 327 ps of slew at SS (320 allowed);
# - scan_out[0] missed setup by 5.4 ps at SS: its output delay counts from the top's mean
#   register arrival, so the eight local roots of the top's own tree go to RVT, which clocks
#   the top's registers about 9 ps later (+4.0 ps; hold at FF +7.0 -> +6.2 ps);
# - lane0_ready to 15 bits of lane0_data missed by up to 1.7 ps after that: the ready's input
#   buffer, its two drivers and the bits' select gates go to SLVT.
#
# A swap whose instance is missing or no longer has the expected cell stops the stage: the
# list then belongs to another route and is to be made again from that route's sign-off.

set eco_vt_swaps {
    output1340                                     BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_SL
    output1546                                     BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_SL
    clk_top_root_u_port2                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port0                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port1                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port4                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port3                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port5                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port6                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port7                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    input93                                        BUFx4_ASAP7_75t_R      BUFx4_ASAP7_75t_SL
    u_merger/u_lane0/_0696_                        INVx4_ASAP7_75t_L      INVx4_ASAP7_75t_SL
    u_merger/u_lane0/place5091                     BUFx5_ASAP7_75t_L      BUFx5_ASAP7_75t_SL
    u_merger/u_lane0/_0772_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0767_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0742_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0782_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_1140_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0712_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0748_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0704_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0738_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0722_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0770_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0702_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0706_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
    u_merger/u_lane0/_0730_                        AO21x1_ASAP7_75t_L     AO21x1_ASAP7_75t_SL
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
