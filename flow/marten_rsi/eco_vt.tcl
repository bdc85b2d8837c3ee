# ECO on the routed top: threshold-voltage swaps only
#
# Each swap exchanges a cell for its twin of another threshold voltage. The twins share
# their footprint and pins, so the routed wires stay as they are and only the GDS changes.
# The list belongs to one route. This one is run T18's, timed in scratch sessions on T18's
# final database without swaps and the parasitics of its sign-off extraction, with the
# sign-off SDC, func and shift at SS and FF (runs/repairs.rst, "ECO on T18"):
#
# - six output-port buffers of lane0_data drove their ports with up to 334 ps of slew at SS
#   (320 allowed), and the lockup latch scan_lockup_1_3 its output with 320.3 ps;
# - scan_out[1] missed setup by 9.3 ps at SS: its output delay counts from the top's mean
#   register arrival, so the eight local roots of the top's own tree go to RVT and their
#   eight feeds to LVT, which clocks the top's registers about 17 ps later at SS (+7.3 ps);
#   the feeds at RVT as well gave +20.2 ps but a hold miss of 0.4 ps at SS into u_skid5;
# - that left a scan hop from the centre request chain into u_skid1 at +1.9 ps of hold at
#   FF, so its launching flop goes to RVT (+4.3 ps).
#
# A swap whose instance is missing or no longer has the expected cell stops the stage: the
# list then belongs to another route and is to be made again from that route's sign-off.

set eco_vt_swaps {
    output1338                                     BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_SL
    output1339                                     BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_SL
    output1340                                     BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_SL
    output1341                                     BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_SL
    output1343                                     BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_SL
    output1345                                     BUFx2_ASAP7_75t_L      BUFx2_ASAP7_75t_SL
    scan_lockup_1_3                                DLLx2_ASAP7_75t_R      DLLx2_ASAP7_75t_L
    clk_top_root_u_port0                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port1                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port2                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port3                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port4                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port5                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port6                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_root_u_port7                           BUFx12f_ASAP7_75t_SL   BUFx12f_ASAP7_75t_R
    clk_top_feed_u_port0                           BUFx4f_ASAP7_75t_SL    BUFx4f_ASAP7_75t_L
    clk_top_feed_u_port1                           BUFx4f_ASAP7_75t_SL    BUFx4f_ASAP7_75t_L
    clk_top_feed_u_port2                           BUFx4f_ASAP7_75t_SL    BUFx4f_ASAP7_75t_L
    clk_top_feed_u_port3                           BUFx4f_ASAP7_75t_SL    BUFx4f_ASAP7_75t_L
    clk_top_feed_u_port4                           BUFx4f_ASAP7_75t_SL    BUFx4f_ASAP7_75t_L
    clk_top_feed_u_port5                           BUFx4f_ASAP7_75t_SL    BUFx4f_ASAP7_75t_L
    clk_top_feed_u_port6                           BUFx4f_ASAP7_75t_SL    BUFx4f_ASAP7_75t_L
    clk_top_feed_u_port7                           BUFx4f_ASAP7_75t_SL    BUFx4f_ASAP7_75t_L
    u_chain_ends/centre_request_fields\\[16\\]$_DFF_P_ SDFHx1_ASAP7_75t_L     SDFHx1_ASAP7_75t_R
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
