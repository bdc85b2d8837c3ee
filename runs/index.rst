Runs
====

One row for each run that reached a stage worth judging. Slacks are at the
slow corner (SS, 0.63 V, 100 C) with 5% derates and 34 ps setup uncertainty,
before extraction; hold before the clock tree is with ideal clocks.
SRAM timing rests on the fakeram models, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - rsi_port
     - detailed placement
     - -227.6
     - -720.9
     - -55.0
     - not run
     - not run
     - 4,386
     - :doc:`place`
   * - P2
     - rsi_port
     - detailed placement
     - +12.9
     - 0
     - -18.2
     - not run
     - not run
     - 4,185
     - :doc:`place`
   * - S2
     - rsi_port
     - synthesis, ``STASH_ENTRIES`` = 2
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9,077 (with SRAMs)
     - :doc:`place`
   * - T1
     - marten_rsi
     - detailed placement
     - -34.3
     - -66.5
     - +45.6
     - not run
     - not run
     - 2,033
     - :doc:`place`
   * - T2
     - marten_rsi
     - detailed placement
     - +5.6
     - 0
     - +37.0
     - not run
     - not run
     - 2,032
     - :doc:`place`
   * - P3
     - rsi_port
     - detailed placement, ``STASH_ENTRIES`` = 2
     - +18.5
     - 0
     - -21.5
     - not run
     - not run
     - 3,979
     - :doc:`place`
   * - T3
     - marten_rsi
     - detailed placement on P3's views
     - -10.2
     - -10.2
     - +36.0
     - not run
     - not run
     - 2,012
     - :doc:`place`
   * - G1
     - rsi_port
     - global route (trial copy of P2)
     - +0.03
     - 0
     - +0.02
     - 0
     - not run
     - not recorded
     - :doc:`trial_route`
   * - H1
     - marten_rsi
     - global route (trial, H-tree)
     - -95.5
     - -690
     - -11.9
     - 0
     - not run
     - not recorded
     - :doc:`htree_trial`
   * - C2
     - rsi_port
     - clock tree, two corners
     - -26.4
     - -244.5
     - -21.3 (FF)
     - not run
     - not run
     - 4,440.5
     - :doc:`port_cts_grt`
   * - G2
     - rsi_port
     - global route, two corners
     - -20.2
     - -121.8
     - +2.8 (FF)
     - 0
     - not run
     - 4,497.9
     - :doc:`port_cts_grt`
   * - C3
     - rsi_port
     - clock tree, two corners, time hop registered at the pins
     - +32.7
     - 0
     - +9.9 (FF)
     - not run
     - not run
     - 4,445.4
     - :doc:`port_route`
   * - G3
     - rsi_port
     - global route, two corners
     - +14.8
     - 0
     - +9.4 (FF)
     - 0
     - not run
     - 4,499.2
     - :doc:`port_route`
   * - R3
     - rsi_port
     - routed, filled, GDS; views one corner a session
     - +41.5 (extracted)
     - 0
     - -2.0 (FF, sign-off)
     - 0
     - 0 (router); deck: stock classes only
     - 4,499.2
     - :doc:`port_route`
   * - S3
     - rsi_port
     - whole sign-off run on R3
     - +49.4
     - 0
     - -2.0 (FF)
     - not applicable
     - drc pass
     - 4,499.2
     - :doc:`port_route`
   * - E3
     - rsi_port
     - ECO on R3 (trial, stopped in its detailed route)
     - +46.8 before
     - 0
     - -9.0 (FF) before
     - not applicable
     - over 10^6 markers in the first pass
     - not recorded
     - :doc:`port_route`
   * - T4
     - marten_rsi
     - global route; detailed route stopped in its second pass (partition view from its clock tree stage)
     - -90.4
     - -1,897
     - -13.2 (FF)
     - 0
     - 6,055 after the first pass (stopped)
     - 2,094
     - :doc:`top_route`
   * - T5
     - marten_rsi
     - clock tree, balanced and repaired on global routes (same view)
     - -26.2
     - -117
     - -34.1 (FF)
     - not run
     - not run
     - 1,910
     - :doc:`top_route`
   * - T6
     - marten_rsi
     - global route on the routed partition's views (R3)
     - -173.8
     - -54,527
     - +0.2 (FF)
     - 0
     - not run
     - 2,322.3
     - :doc:`top_route`
   * - T6
     - marten_rsi
     - routed, GDS; sign-off run without function checks and drc
     - -170.8 (sign-off)
     - not recorded
     - -16.9 (FF)
     - 0
     - 0 (router); drc not run
     - 2,322.3
     - :doc:`top_route`
   * - P4
     - rsi_port
     - routed, GDS, views; outline for 52%, flow fixes of S3's items
     - +39.3 (flow, extracted)
     - 0
     - -5.2 (FF, flow); +0.09 (sign-off)
     - 0
     - 0 (router); deck: stock classes only
     - 4,478.8
     - :doc:`port_route`
   * - S4
     - rsi_port
     - whole sign-off run on P4, net renamed at the final stage
     - +32.0
     - 0
     - +0.09 (FF)
     - not applicable
     - drc pass
     - 4,478.8
     - :doc:`port_route`
   * - T7
     - marten_rsi
     - routed, GDS, on R3's views; first merger change, renamed nets
     - -61.8 (flow, extracted); -74.4 (sign-off)
     - -18,050 (flow)
     - -25.6 (FF, flow); -16.6 (FF, sign-off)
     - 0
     - 0 (router)
     - 2,853.8
     - :doc:`top_route`
   * - S7
     - marten_rsi
     - whole sign-off run on T7 (FAIL, 21 passed)
     - -74.4
     - -26.85 ns over 752 endpoints
     - -16.6 (FF)
     - not applicable
     - drc FAIL: V6.S.1-2-3, M6.W.2, M5.W.5
     - 2,853.8
     - :doc:`top_route`
   * - T8
     - marten_rsi
     - stopped in the tree stage (GRT-0116 on the balancing route), on P4's views
     - not reached
     - not reached
     - not reached
     - congestion
     - not run
     - not reached
     - :doc:`top_route`
   * - P5
     - rsi_port
     - from P4's placement with the leaf split; stopped in detailed route (trial)
     - +9.4 (global route)
     - 0
     - +9.8 (FF, global route)
     - 0
     - stopped at 1,556
     - not reached
     - :doc:`port_route`
   * - P4s
     - rsi_port
     - P4's routed database, clock tree swapped to SLVT at the final stage; views
     - +42.2 (slow view)
     - 0
     - -1.9 (fast view)
     - 0
     - 0 (router)
     - 4,478.8
     - :doc:`port_route`
   * - P6
     - rsi_port
     - routed, GDS, views; leaf split by the sinks' span, clock tree in SLVT
     - +9.4 (global route); +24.9 (slow view)
     - 0
     - +9.8 (FF, global route); -4.6 (fast view)
     - 0
     - 0 (router)
     - 4,482.9
     - :doc:`port_route`
   * - S6
     - rsi_port
     - whole sign-off run on P6 (FAIL on clocks: 85 slow clock pins, one port register)
     - +34.2
     - 0
     - +1.2 (FF)
     - not applicable
     - drc pass
     - 4,482.9
     - :doc:`port_route`
   * - T9
     - marten_rsi
     - stopped in the tree stage (repair stalled at -93.9 ps), on P4s's views
     - -93.9 (tree stage)
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - :doc:`top_route`
   * - P7
     - rsi_port
     - routed, GDS, views; leaf split counting the driver, clock tree in SLVT
     - +8.7 (global route); +22.4 (slow view)
     - 0
     - +9.4 (FF, global route); -11.6 (fast view)
     - 0
     - 0 (router)
     - 4,560.3
     - :doc:`port_route`
   * - S9
     - rsi_port
     - whole sign-off run on P7 (FAIL on clocks: port register skew; slew passes)
     - +29.4
     - 0
     - +0.37 (FF)
     - not applicable
     - drc pass
     - 4,560.3
     - :doc:`port_route`
   * - T10
     - marten_rsi
     - routed, GDS, on P6's views; local roots for the top's registers
     - -70.7 (flow, extracted; -69.0 on lane1_ready)
     - -6,461 (flow)
     - -1.7 (FF, flow)
     - 0
     - 0 (router)
     - 3,310.4
     - :doc:`top_route`
   * - S10
     - marten_rsi
     - whole sign-off run on T10 (FAIL, 23 passed)
     - -62.7
     - -4.95 ns over 174 endpoints
     - -1.7 (FF)
     - not applicable
     - drc FAIL: M6.W.3, M7.AUX.3
     - 3,310.4
     - :doc:`top_route`
   * - P8
     - rsi_port
     - routed, GDS; long leaves keep their stage count
     - +25.8 (views)
     - 0
     - +9.0 (FF, global route)
     - 0
     - 0 (router)
     - 4,495.9
     - :doc:`port_route`
   * - S11
     - rsi_port
     - whole sign-off run on P8 (FAIL: scan-enable slew, two hold misses)
     - +30.1
     - 0
     - -6.1 (FF)
     - not applicable
     - drc pass
     - 4,495.9
     - :doc:`port_route`
   * - T11
     - marten_rsi
     - stopped in the tree stage: merger region at the centre congested the band
     - not reached
     - not reached
     - not reached
     - 8,966 (placement, two extra iterations)
     - not run
     - not reached
     - :doc:`top_route`
   * - P9
     - rsi_port
     - routed, GDS; fanout bound 64, margins 35% slew and 15 ps hold
     - +23.3 (views)
     - 0
     - +14.5 (FF, global route)
     - 0
     - 0 (router)
     - 4,605.5
     - :doc:`port_route`
   * - S12
     - rsi_port
     - whole sign-off run on P9 (FAIL on electrical only: 502 slews at SS)
     - +29.2
     - 0
     - +0.19
     - not applicable
     - drc pass
     - 4,605.5
     - :doc:`port_route`
   * - T12
     - marten_rsi
     - failed in the global route stage (GRT-0116 after repair); top flow on P8's views
     - +0.6 (flow, tree stage)
     - not reached
     - -15.5 below its 15 ps margin (flow, tree stage)
     - 177 (global route)
     - not run
     - not reached
     - :doc:`top_route`
   * - P10
     - rsi_port
     - routed, GDS; margins 35% slew and 15 ps hold, no fanout bound
     - +24.0 (views)
     - 0
     - +14.5 (FF, global route)
     - 0
     - 0 (router)
     - see S13
     - :doc:`port_route`
   * - S13
     - rsi_port
     - whole sign-off run on P10 (FAIL: scan-enable slew, one hold miss of 0.6 ps)
     - see its record
     - 0
     - -0.6 (FF)
     - not applicable
     - drc pass
     - see its record
     - :doc:`port_route`
   * - P11
     - rsi_port
     - routed, GDS; scan-enable groups, input hold pads to 25 ps
     - +24.4 (views)
     - 0
     - +14.7 (FF, global route)
     - 0
     - 0 (router)
     - see S15
     - :doc:`port_route`
   * - S14
     - rsi_port
     - whole sign-off run on P11 (FAIL only on two pending rows with nothing under them)
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`port_route`
   * - S15
     - rsi_port
     - whole sign-off run on P11 after removing those rows: SIGNOFF PASS
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`port_route`
   * - T13
     - marten_rsi
     - stopped in the tree stage: lane ready trunks withdrawn; P10's views
     - -130.4 (flow, tree stage)
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - :doc:`top_route`
   * - T12b
     - marten_rsi
     - global route trial on T12's tree: M6/M7 derated 10%
     - not reached
     - not reached
     - not reached
     - 111 (global route)
     - not run
     - not reached
     - :doc:`top_route`
   * - T12c
     - marten_rsi
     - global route trial: T12b and band cells padded
     - not reached
     - not reached
     - not reached
     - 91 (global route)
     - not run
     - not reached
     - :doc:`top_route`
   * - T14
     - marten_rsi
     - failed at the end of the global route stage (EST-0005 after antenna repair); top flow on P11's views
     - -24.6 (flow, global route)
     - -3,262 (flow, global route)
     - +10.4 (flow, global route, against a 15 ps margin)
     - 113 (global route, accepted)
     - not run
     - not reached
     - :doc:`top_route`
   * - T14b
     - marten_rsi
     - T14's global route stage again with the antenna repair skipped; stopped in its timing repair once T15's global route stage had passed
     - not reached
     - not reached
     - not reached
     - not recorded
     - not run
     - not reached
     - :doc:`top_route`
   * - T15
     - marten_rsi
     - routed to GDS (final stage); top flow of ``41fa151`` on P11's views, clock trunk arms in corridors over the partitions
     - -49.1 (S16, SS, ``lane0_ready``); -24.3 in the flow at global route
     - -715.6 (S16, func SS)
     - -1.6 (S16, FF); -0.2 (S16, SS)
     - 0 (global route)
     - 0 (detailed route); sign-off drc failed only on stale pending rows (S16)
     - 3,437.2
     - :doc:`top_route`
   * - T15e
     - marten_rsi
     - T15's final stage again with seven threshold-voltage swaps on the routed database (``87ac57b``)
     - -49.7 (S17, SS, ``lane0_ready``)
     - -707.3 (S17, func SS)
     - +3.9 (S17)
     - as T15
     - sign-off drc passed (S17)
     - 3,437.2
     - :doc:`top_route`
   * - T16
     - marten_rsi
     - top flow of ``c8881fe`` (lane output stages) from synthesis on P11's views; stopped at the start of detailed route in favour of T17
     - +7.9 at global route (flow SDC, ``scan_en``)
     - 0 (global route)
     - +14.7 (global route)
     - 59 (global route)
     - not run
     - not reached
     - :doc:`top_route`
   * - T17
     - marten_rsi
     - routed to GDS; T16's placement, tree stage of ``dad72da`` (the top's registers at the partitions' mean register latency)
     - -5.4 (sign-off SDC, scratch session, ``scan_out[0]``); +5.4 at global route
     - -5.4
     - +7.0 (FF)
     - 0 (global route)
     - 0 (detailed route)
     - 2,898.7
     - :doc:`top_route`
   * - T17e
     - marten_rsi
     - T17's final stage again with 27 threshold-voltage swaps on the routed database (``feea461``)
     - +4.3 (S19, SS, ``scan_out[0]``)
     - 0
     - +6.2 (S19, FF)
     - as T17
     - see S20
     - 2,898.7
     - :doc:`top_route`
   * - P11r
     - rsi_port
     - P11 built again from the same commit after its folder was emptied; netlist and final database equal to P11's
     - as P11
     - 0
     - as P11
     - 0
     - 0 (router)
     - 4,606.1
     - :doc:`top_route`
   * - S18
     - rsi_port
     - whole sign-off run on P11r: FAIL on one gatesim run, with the bench cases regenerated during the run
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`top_route`
   * - S18b
     - rsi_port
     - whole sign-off run on P11r with the committed cases: SIGNOFF PASS
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`top_route`
   * - S19
     - marten_rsi
     - sign-off run on T17e without ``--record``, stopped before drc ended; slack failed only on a stale pending row, ir open
     - +4.3
     - 0
     - +6.2 (FF)
     - not applicable
     - not finished
     - 2,898.7
     - :doc:`top_route`
   * - S20
     - marten_rsi
     - whole sign-off run on T17e with S18b; stopped after 28 min, since its power check counted the partitions at 0 W (S18b named no layout file)
     - +4.3
     - 0
     - +6.2 (FF)
     - not applicable
     - not finished
     - 2,898.7
     - :doc:`top_route`
   * - S18c
     - rsi_port
     - whole sign-off run on P11r through the project's own partition folder: SIGNOFF PASS
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`top_route`
   * - S21
     - marten_rsi
     - whole sign-off run on T17e with S18c: SIGNOFF OPEN, 28 passed; only ir open (tool rows)
     - +4.3
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 2,898.7
     - :doc:`top_route`
   * - P11c
     - rsi_port
     - ``make -j2 signoff`` on a clean clone of ``07a0bfa``: the partition from RTL to views in 1 h 48 min; placement, final database and Liberty views equal to P11r's
     - as P11
     - 0
     - as P11
     - 0
     - 0 (router)
     - 4,606.1
     - :doc:`top_route`
   * - T17c
     - marten_rsi
     - the same make: the top from RTL on P11c's views; placement equal to T16's, final DEF and netlist equal to T17e's
     - +4.3 (S23, SS, ``scan_out[0]``)
     - 0
     - +6.2 (S23, FF)
     - 0
     - drc pass
     - 2,898.7
     - :doc:`top_route`
   * - S22
     - rsi_port
     - the same make's sign-off on P11c, with the descriptor FIFO bench of ``52ccbdb``: SIGNOFF PASS, 27 passed; mutant 103 caught
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`top_route`
   * - S23
     - marten_rsi
     - the same make's sign-off on T17c with S22: SIGNOFF OPEN, 28 passed; only ir open (3.52% VDD, 4.99% VSS, as S21)
     - +4.3
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 2,898.7
     - :doc:`top_route`
   * - T17m
     - marten_rsi
     - T17c's final stage again with five M9 straps under each bump column (``6526389``)
     - +4.1 (S24, SS, ``scan_out[0]``)
     - 0
     - +6.2 (S24, FF)
     - as T17
     - drc pass
     - 2,898.7
     - :doc:`top_route`
   * - S24
     - marten_rsi
     - whole sign-off run on T17m with S22: SIGNOFF OPEN, 28 passed; ir open on VDD only (2.21%; VSS 1.91% passes)
     - +4.1
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 2,898.7
     - :doc:`top_route`
   * - S25
     - rsi_port
     - sign-off on P11c with the corrected SRAM power: 28 passed, failed only record (power 19.43 mW against the 30.23 mW recorded under the former limits)
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`closure`
   * - S25t
     - marten_rsi
     - ``--only power,ir`` on T17m with S25: ir passes (VDD 1.42%, VSS 1.23%), power 159.2 mW
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - 2,898.7
     - :doc:`closure`
   * - S26
     - rsi_port
     - whole sign-off with ``--record`` on P11c, former bench: SIGNOFF PASS, 28 passed
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`closure`
   * - S27
     - marten_rsi
     - whole sign-off on T17m with S26, former bench: first 28 checks passed, stopped during drc
     - slack passed (figures not printed)
     - 0
     - hold passed
     - not applicable
     - stopped
     - 2,898.7
     - :doc:`closure`
   * - S28
     - rsi_port
     - whole sign-off with ``--record`` on P11c, the bench with the FIFO and merger model: SIGNOFF PASS, 28 passed
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`closure`
   * - S29
     - marten_rsi
     - whole sign-off with ``--record`` on T17m with S28, the bench with the FIFO and merger model: SIGNOFF PASS, 29 passed (ir 1.42% VDD, 1.23% VSS)
     - +4.1
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 2,898.7
     - :doc:`closure`
   * - S30
     - rsi_port
     - ``signoff run --release`` on P11c in the working build (not a clean clone): SIGNOFF PASS, 29 passed (record compared with S28)
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`closure`
   * - S31
     - marten_rsi
     - ``signoff run --release`` on T17m with S28 in the working build: SIGNOFF PASS, 30 passed (record compared with S29)
     - +4.1
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 2,898.7
     - :doc:`closure`
   * - S32
     - rsi_port
     - ``make -j2 signoff`` in a clean clone of release 1.0 (``6e207b9``): the partition rebuilt from the committed files to P11c's netlist, then ``signoff run -j 6 --record``: SIGNOFF PASS, 28 passed, every figure as S28
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`closure`
   * - S33
     - marten_rsi
     - the same ``make -j2 signoff``: the top rebuilt to T17m's netlist on S32's partition, then ``signoff run -j 12 --record``: SIGNOFF PASS, 29 passed (ir 1.42% VDD, 1.23% VSS), every figure as S29; own checks and hand-off checks all pass
     - +4.1
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 2,898.7
     - :doc:`closure`
   * - S34
     - rsi_port
     - ``signoff run --release`` in the same clone and build: SIGNOFF PASS, 29 passed (record compared)
     - +32.3
     - 0
     - +5.1 (FF)
     - not applicable
     - drc pass
     - 4,606.1
     - :doc:`closure`
   * - S35
     - marten_rsi
     - ``signoff run --release`` in the same clone and build with S32: SIGNOFF PASS, 30 passed (record compared)
     - +4.1
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 2,898.7
     - :doc:`closure`
   * - S36
     - rsi_port
     - ``signoff run --only lock,design,bench -j 3`` on the release 1.0 bench (``cc71e74``): SIGNOFF PARTIAL, 3 passed, 32.2 s of bench simulation
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`bench_weaknesses`
   * - S37
     - rsi_port
     - the same on the bench with destination-table races and the drawn ``pclk`` phase: SIGNOFF PARTIAL, 3 passed, 36.5 s of bench simulation
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`bench_weaknesses`
   * - S38
     - marten_rsi
     - ``signoff run --only lock,design,bench,coverage,mutants -j 3`` on the same bench: SIGNOFF PARTIAL, 5 passed
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`bench_weaknesses`
   * - S39
     - rsi_port
     - ``signoff run --only lock,design,mutants -j 3`` on the same bench: SIGNOFF PARTIAL, 3 passed, mutants 30 of 30 and control 20 of 20 by the design's own bench alone
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`bench_weaknesses`
   * - F1
     - marten_rsi
     - ``signoff run signoff/marten_rsi_eco.toml --only lock,design,bench -j 3`` on a copy with the release 1.1 RTL line and the 1.0 bench and cases: bench FAIL, 7 of 12 runs
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco_function`
   * - F2
     - marten_rsi
     - ``signoff run signoff/marten_rsi_eco.toml --only lock,design,bench,coverage,mutants -j 3`` on the first patch: SIGNOFF PARTIAL, 5 passed, coverage 100%, mutants 30 of 30 and control 20 of 20
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco_function`
   * - F3
     - rsi_port
     - ``signoff run signoff/rsi_port_eco.toml --only lock,design,bench -j 3`` on the first patch: SIGNOFF PARTIAL, 3 passed
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco_function`
   * - F4
     - marten_rsi
     - ``make eco-mutants`` on the first patch: 37 of 37 mutants of the queue select caught
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco_function`
   * - F5
     - marten_rsi
     - the mutant check on the release 1.1 RTL with the 1.0 bench: FAIL, the copy without a mutant fails ``test=drops_aborts``
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco_function`
   * - F6
     - marten_rsi
     - the mutant check with ``test=workload`` alone: FAIL, 34 of 37 caught
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco_function`
   * - F7
     - marten_rsi
     - F1's command on the corrected patch with release 1.0's ``rsi_lookup.sv``: bench FAIL, 7 of 12 runs
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco_function`
   * - F8
     - both
     - ``make eco-function`` on the corrected patch: both sign-off runs pass as F2 and F3, the mutant check stopped for the rebase
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco_function`
   * - F9
     - both
     - ``make eco-function`` after the rebase onto ``main``: ``marten_rsi-eco`` 5 passed (coverage 100%, mutants 30 of 30 and control 20 of 20), ``rsi_port-eco`` 3 passed, 37 of 37 mutants of the queue select caught
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco_function`
   * - F10
     - marten_rsi
     - ``signoff run signoff/marten_rsi.toml --only lock,design,bench -j 3`` on ``main``'s bench after the rebase, for the bench's figures: SIGNOFF PARTIAL, 3 passed, 32.5 s of bench simulation
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco_function`
   * - E1a
     - rsi_port
     - release 1.1 ECO on P11c: incremental global route and ``detailed_route`` on the edited database; stopped after 30 min, since the router had guides for all 31,912 nets
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`eco`
   * - E1b
     - rsi_port
     - every other net special with its wire's shapes: ``DRT-0218`` on the release's guides
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`eco`
   * - E1c
     - rsi_port
     - E1b with the held nets' guides cleared: 17 nets routed clean, then a crash writing access points (``dbITerm::setAccessPoint``)
     - not run
     - not run
     - not run
     - not run
     - 0
     - not run
     - :doc:`eco`
   * - E1d
     - rsi_port
     - E1c from the placed DEF in a session of its own: 17 nets routed, 0 router violations
     - not run
     - not run
     - not run
     - not applicable
     - 0
     - 4,606.3
     - :doc:`eco`
   * - S40
     - rsi_port
     - ``signoff run signoff/rsi_port_eco.toml -j 6 --record`` on E1d: SIGNOFF FAIL, 27 passed; routing (3 ``Corner_Spacing/M3``) and drc (``M3.S.6`` at 67.53, 65.50) failed; frozen 9 of 9 with 8 cells added, 6 removed, 20 nets routed again
     - +32.3
     - 0
     - +5.2 (FF)
     - not applicable
     - 3 corner
     - 4,606.3
     - :doc:`eco`
   * - E2
     - rsi_port
     - E1d with the touched nets at twice the spacing: 263 to 63 violations in six passes, stopped
     - not run
     - not run
     - not run
     - not applicable
     - 63
     - not run
     - :doc:`eco`
   * - E3
     - rsi_port
     - no special nets, ``set_nets_to_route`` with the touched nets: 350 violations on held wires in the first pass, stopped
     - not run
     - not run
     - not run
     - not applicable
     - 350
     - not run
     - :doc:`eco`
   * - E4
     - rsi_port
     - E1d with 4 nm over the minimum spacing on M2 to M5: 248 to 61 violations, stopped
     - not run
     - not run
     - not run
     - not applicable
     - 61
     - not run
     - :doc:`eco`
   * - E5
     - rsi_port
     - the same rule on M3 to M5: stuck at 5 violations (4 shorts) for six passes, stopped
     - not run
     - not run
     - not run
     - not applicable
     - 5
     - not run
     - :doc:`eco`
   * - E5g
     - rsi_port
     - E1d with 8 nm guard squares at the held M2 and M3 corners: 11 to 37 violations through 39 passes, stopped
     - not run
     - not run
     - not run
     - not applicable
     - 17
     - not run
     - :doc:`eco`
   * - E6
     - rsi_port
     - E1d with the held segments near the touched nets as obstructions: 45, 1, 1, 0 violations; sign-off's routing check passes
     - not run
     - not run
     - not run
     - not applicable
     - routing pass
     - not run
     - :doc:`eco`
   * - E7
     - rsi_port
     - the ECO as committed: E6 with the held vias' metal as obstructions too (100,835), 17 nets routed, 63 then 0 router violations, no antenna violation; final, GDS and views (``make eco-port``)
     - not run
     - not run
     - not run
     - not applicable
     - 0
     - 4,606.3
     - :doc:`eco`
   * - S41
     - rsi_port
     - ``signoff run signoff/rsi_port_eco.toml -j 6 --record`` on E7: SIGNOFF PASS, 29 passed; frozen 9 of 9 with 8 cells added, 6 removed, 0 moved, 20 nets routed again; equiv and rtl against the changed RTL; coverage 100%
     - +32.3
     - 0
     - +5.2 (FF)
     - not applicable
     - drc pass
     - 4,606.3
     - :doc:`eco`
   * - S42
     - marten_rsi
     - ``signoff run signoff/marten_rsi_eco.toml -j 8 --record`` on release 1.0's top database (a copy) with E7's views, started beside S41: SIGNOFF FAIL, 24 passed; frozen (start is the final layout), power, ir and levels (no S41 report yet), goals, and slack: hold -18.4 ps at FF into ``u_port2/rst_n``, from E7's views, whose clock pins lacked parasitics
     - +10.5
     - 0
     - -18.4 (FF)
     - not applicable
     - drc pass
     - 2,898.7
     - :doc:`eco`
   * - S43
     - marten_rsi
     - ``--only frozen,power,ir,levels -j 4`` on the top's database read again from release 1.0's DEF against E7's abstract (``flow/eco/top_eco.tcl``), after S41: SIGNOFF PARTIAL, 4 passed; frozen 9 of 9 with nothing added, removed, moved or routed; 159.28 mW; IR 1.42% VDD, 1.23% VSS
     - not run
     - not run
     - not run
     - not applicable
     - not run
     - not run
     - :doc:`eco`
   * - E8
     - rsi_port
     - E7's routing, with the 17 touched nets' wires carried into release 1.0's placed database (2,025 wire operations, each read back equal), whose 84 module instances stay, and the new cells in ``u_lookup``; no STA-1648 in the report and views sessions; top database release 1.0's with the eight partition instances on the ECO'd abstract (``make eco-port eco-top``)
     - not run
     - not run
     - not run
     - not applicable
     - 0
     - 4,606.3
     - :doc:`eco`
   * - S44
     - rsi_port
     - ``signoff run signoff/rsi_port_eco.toml -j 6 --record`` on E8: SIGNOFF PASS, 29 passed (27 min); frozen 9 of 9 with 8 cells added, 6 removed, 0 moved, 20 nets routed again; every figure as S41
     - +32.3
     - 0
     - +5.2 (FF)
     - not applicable
     - drc pass
     - 4,606.3
     - :doc:`eco`
   * - S45
     - marten_rsi
     - ``signoff run signoff/marten_rsi_eco.toml -j 12 --record`` on E8's top after S44: SIGNOFF PASS, 30 passed (61 min, drc 60 min); frozen 9 of 9 with nothing added, removed, moved or routed; 159.28 mW; IR 1.42%; levels pass
     - +4.0
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 2,898.7
     - :doc:`eco`
   * - S46
     - rsi_port
     - ``signoff run signoff/rsi_port_eco.toml -j 4 --release --out build/release_trial/rsi_port-eco`` on E8 in the working build, beside S45: SIGNOFF PASS, 30 passed; record 16 of 16 within 2% of ``runs/signoff.csv``
     - +32.3
     - 0
     - +5.2 (FF)
     - not applicable
     - drc pass
     - 4,606.3
     - :doc:`eco`
   * - S47
     - rsi_port
     - release 1.1: ``signoff run signoff/rsi_port_eco.toml -j 6 --release`` within ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of ``4792971`` (empty build and environment), on the ECO rebuilt there from release 1.0's rebuilt partition: SIGNOFF PASS, 30 passed (28 min); lock 1 of 1; frozen 9 of 9 with 8 cells added, 6 removed, 0 moved, 20 nets routed again; record 16 of 16
     - +32.3
     - 0
     - +5.2 (FF)
     - not applicable
     - drc pass
     - 4,606.3
     - :doc:`eco`
   * - S48
     - marten_rsi
     - release 1.1: ``signoff run signoff/marten_rsi_eco.toml -j 12 --release`` in the same run after S47: SIGNOFF PASS, 31 passed (49 min, drc 50 min); lock 1 of 1; frozen 9 of 9 with nothing added, removed, moved or routed; 159.28 mW; IR 1.42%; levels pass; goals 7 of 7; record 17 of 17
     - +4.0
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 2,898.7
     - :doc:`eco`
   * - P12
     - rsi_port
     - the partition from RTL with both repairs and the error-queue change (commit ``cbf5765``), committed settings, 8 threads, to views in 59 min
     - +28.7 (global route)
     - 0
     - +11.8 (FF, global route)
     - 0
     - 0 (router)
     - 4,571.3
     - :doc:`repairs`
   * - T18
     - marten_rsi
     - the top from RTL on P12's views; final stage stopped on the T17 swap list (``eco_vt: no instance``), then run with an empty list and timed by ``signoff run --only slack,electrical,clocks``: ``scan_out[1]`` -9.3 ps at SS, 7 slews over at SS
     - -9.3 (SS, ``scan_out[1]``)
     - -9.3
     - +3.2 (FF)
     - 0
     - 0 (router)
     - 2,904.6
     - :doc:`repairs`
   * - T18e
     - marten_rsi
     - T18's final stage again with its own list of 24 threshold-voltage swaps (``flow/marten_rsi/eco_vt.tcl``)
     - see S51
     - 0
     - see S51
     - 0
     - 0 (router)
     - 2,904.6
     - :doc:`repairs`
   * - S49
     - rsi_port
     - ``make -j2 signoff`` on P12: ``signoff run signoff/rsi_port.toml -j 6 --record``: SIGNOFF PASS, 28 passed; 19.34 mW; the same figures in a second run of the same make
     - +42.1
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 4,571.3
     - :doc:`repairs`
   * - S50
     - marten_rsi
     - ``make -j2 signoff`` on T18e with S49: ``signoff run signoff/marten_rsi.toml -j 12 --record``: SIGNOFF FAIL, 28 passed, ``ir`` ERROR (a VSS feed point of ``power.sources``, written from T17m, on no VSS wire of the narrower strip)
     - +6.4
     - 0
     - +4.3 (FF)
     - not applicable
     - drc pass
     - 2,904.6
     - :doc:`repairs`
   * - S51
     - marten_rsi
     - S50 again with ``power.sources`` written by ``make bump-sources`` from T18e (``-j 10 --record``): SIGNOFF PASS, 29 passed; 158.42 mW, IR 1.42% VDD, 1.29% VSS; the own checks of ``make signoff-scripts-late`` and ``make handoff-check`` on S49 and S51 pass
     - +6.4
     - 0
     - +4.3 (FF)
     - not applicable
     - drc pass
     - 2,904.6
     - :doc:`repairs`
   * - S52
     - rsi_port
     - ``make -j2 signoff`` in a clean clone of ``01e647e`` under an empty environment: the partition rebuilt (final netlist equal to P12's), ``signoff run signoff/rsi_port.toml -j 6 --record``: SIGNOFF PASS, 28 passed, lock 2 of 2; figures equal to S49's
     - +42.1
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 4,571.3
     - :doc:`repairs`
   * - S53
     - marten_rsi
     - the same make: the top rebuilt (final netlist equal to T18e's), ``signoff run signoff/marten_rsi.toml -j 12 --record``: SIGNOFF PASS, 29 passed, lock 2 of 2; figures equal to S51's; every own check passed; make 2 h 39 min, exit 0
     - +6.4
     - 0
     - +4.3 (FF)
     - not applicable
     - drc pass
     - 2,904.6
     - :doc:`repairs`
   * - S54
     - rsi_port
     - ``make -j2 signoff`` at ``be98791`` (bench and four-state check reading every partition register after a core reset) with an empty build: the partition rebuilt, ``signoff run signoff/rsi_port.toml -j 6 --record``: SIGNOFF PASS, 28 passed, lock 2 of 2; figures equal to S49's; bench 15 of 15, gatesim 24 of 24, mutants 30 of 30 and 20 of 20
     - +42.1
     - 0
     - +6.2 (FF)
     - not applicable
     - drc pass
     - 4,571.3
     - :doc:`register_resets`
   * - S55
     - marten_rsi
     - the same make: the top rebuilt, ``signoff run signoff/marten_rsi.toml -j 12 --record``: SIGNOFF PASS, 29 passed, lock 2 of 2; figures equal to S51's; every own check passed, the hand-off set equal to the manifest; make 2 h 12 min, exit 0
     - +6.4
     - 0
     - +4.3 (FF)
     - not applicable
     - drc pass
     - 2,904.6
     - :doc:`register_resets`
