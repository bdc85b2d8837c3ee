Partition to GDS
================

Runs C3, G3 and R3 took the partition with the new time hop from
synthesis to a routed database and GDS, with the same settings as C2 and
G2. Run S3 is the first whole ``signoff`` run of the partition, and run E3
the scripted ECO on the routed database that followed it.

Time hop
--------

G2 missed setup by 20.2 ps only on ``time_in`` through the 64-bit add to
``time_out``. The hold padding that the -65 ps input window needs sat on
the add's carry paths:

.. code-block:: text

   560.0  945.9 ^ input external delay
   ...
   53.3 1171.7 ^ u_time_hop/hold_pad4873/Y (BUFx2_ASAP7_75t_R)
   ...   (eight hold pads in the add)
   0.1 1439.6 ^ u_time_hop/time_out[39]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -20.2   slack (VIOLATED)

The RTL now registers ``time_in`` at the pins and adds twice
``TIME_STEP`` in the next cycle, so every partition still shows the top's
time of the same cycle (interface specification, "Time"). The hold pads
now stand in front of plain registers. The bench's expected timestamp
follows the new text; bench, coverage and mutants passed as before.

Clock tree, global and detailed route
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Overflow or DRC
     - Cell area (um2)
     - Hold buffers (share of cell area)
   * - C3, clock tree and repair
     - +32.7 / 0
     - +23.0 / +9.9
     - not run
     - 4,445.4
     - 3,248 (5.33%)
   * - G3, global route and repair
     - +14.8 / 0
     - +32.3 / +9.4
     - 0 overflow (26.6% of resources)
     - 4,499.2
     - 3,940 (6.38%)
   * - R3, routed and extracted (views, one corner a session)
     - +41.5 / 0
     - +17.4 / -11.9 (FF view's own SDC)
     - 0 violations
     - 4,499.2
     - 3,940 (6.38%)

Detailed route took 1 h 46 min on six threads: its passes ended with
10,352, 1,532, 916, 11 and 0 violations, the first three at 25 to 31 min
each. Most first-pass markers were M2 end-of-line keep-outs and shorts at
pin access; the run needed no setting changed.

The partition tree's register latency at SS is 249 to 316 ps (mean 276
ps) from the clock pin with no driving cell, and 178 ps at FF. Trials of
the tree settings on the placed partition (sink clusters of 20 and 50,
delay-buffer derate, balanced levels, no insertion-delay model) moved the
mean by at most 10 ps. The gated and free branches arrive at 347 and 357
ps there, so the delay buffers on the free branch are not the cause; the
depth is three levels above the clock gates and three below.

Whole sign-off run S3
---------------------

``signoff run signoff/rsi_port.toml`` on R3: 24 checks passed (among them
drc, lvs, routing, ir, power at 29.2 mW, gatesim, equiv, rtl, crossings,
mutants). It failed:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 24 pins over; worst u_counters/u_odd/_4066_/A 0.4594 ns (at most 0.32)
                     port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0] ...
   FAIL  slack       hold/func/FF: -0.001994 ns, mac_valid to u_parser/in_valid$_SDFF_PN0_/D
   FAIL  clocks      slew/func/TT: 131.58 ps (at most 60), u_descriptor/desc_data[29]$_DFF_P_/CLK; 150 of 5008 pins over
   FAIL  record      runs/signoff.csv has no row for rsi_port

The clock pins with slow edges are on the longest leaf wires (127
descriptor registers on one leaf) and on the SRAMs' own branches, whose
buffer stands at the branch point, up to 170 ps and nearly the same at
every corner. The scan ports were stitched after the flow buffered its
ports.

ECO E3
------

``flow/rsi_port/eco.tcl`` (``make flow-port-eco``) works on the detailed
route's result before fill: it extracts both corners, buffers the eight
scan ports at their pins, splits every clock net with a pin over 45 ps
at SS into groups by 20 um squares with a BUFx12f at each slow group's
centre, runs ``repair_design`` and hold repair with a 5 ps margin, places
only new and resized cells, destroys the wires of every net whose pins
changed or moved, and routes them again.

Before its edits the ECO session read +46.8 ps of setup at SS and -9.0
ps of hold at FF (both corners loaded, flow SDC with ``scan_en`` free).
It found 34 clock nets with slow pins and added 50 clock buffers, 8 port
buffers, 5 slew buffers and 143 hold buffers, and marked 397 nets for
routing again. Its detailed route then went wrong:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     6412
       Completing 30% with 457920 violations.
       Completing 80% with 1014550 violations.

A first try, with every net's guides from the first global route still in
the database, gave the same counts, so the markers do not come from nets
being routed twice. They lie on wiring the ECO did not touch, which the
router had left clean. The run was stopped, the stage writes
``5_4_eco.odb`` and does not feed the final database, and the four items
stand in ``signoff/pending``. A router session with no guides at all stops
with DRT-0626. One that destroys and reroutes ten two-pin nets on the
unchanged database (guides kept only on those) ended its first two passes
with 318 and 321 markers, all M1 and M2 spacing (105 and 213) and 3
shorts, on wiring that the flow's own route had left at 0 and that
sign-off's routing check passes. A fresh router session therefore does not
see the routed partition as clean, and the ECO's edits multiply that; the
cause (pin access recomputed in the new session is the first suspect) is
open.

The whole run after the records were written (``signoff run
signoff/rsi_port.toml``) ended ``SIGNOFF OPEN``: 25 checks passed, and
slack, clocks and electrical are open on the pending items above. Setup
slack there is +49.4 ps, power 29.2 mW (SRAMs at the specification's
figures, an estimate), and the partition's own IR check passed.

Utilisation after routing is 54.5% (10,180.8 um2 of cells, taps and SRAMs
in a 18,664.3 um2 core), outside the 52% target's two points; the outline
that gives 52% is in the README.

Not run on the routed partition: flat timing and flat IR with the top,
and the project's target checks of the routed top.

P4: the outline for 52%, and the flow's own fixes of S3's items
---------------------------------------------------------------

Run P4 rebuilt the partition from its floorplan with these changes, each
from a figure of R3 or S3:

- The core width allows for R3's growth of the cell area from the
  floorplan to routing (3,961 to 4,499 um2, 13.6%): 125.28 x 157.68 um
  against 118.37 x 157.68 um.
- Leaf clusters of 30 sinks within 40 um instead of 50 within 80 um
  (S3: 150 clock pins over 60 ps at the typical corner, on leaves up to
  60 um across).
- An SRAM or time-hop group more than 20 um from its branch gets a second
  buffer at its pins (S3: up to 169 ps of slew at SRAM clock pins 111 um
  from their buffer). Time-hop groups are 8 registers instead of 16.
- The scan ports get their buffers after the chains are re-stitched by
  clock leaf (S3: eight ports without one).
- ``SLEW_MARGIN = 20`` from the clock tree on (S3: routed slew up to
  0.459 ns against the SDC's 0.32 ns on ``inject_pattern`` nets).
- The MAC inputs carry 15 ps of hold margin in the SDC, tighter than their
  budget (S3: -2.0 ps at FF on ``mac_valid`` to the parser). A first try
  with ``HOLD_SLACK_MARGIN = 20`` for the whole partition was stopped after
  the tree stage, at 5,893 hold buffers (9.21% of cell area) against
  2,582 (4.26%) with 10.

Clock tree: register mean latency 364.5 ps at SS, SRAMs at 260.6 to
278.0 ps, time-hop registers at 383.0 to 386.4 ps. Global route: setup
+20.3 ps, hold +9.2 ps at FF, 3,319 hold buffers (5.40%). Detailed route
took 1 h 28 min on eight threads (violations by pass 10,359, 1,591, 996,
46, 1, 1, 0).

``signoff run signoff/rsi_port.toml --record`` on P4 (SIGNOFF FAIL, 21
passed):

.. code-block:: text

   FAIL  structure    fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (scan_out_buffer_0)
   OPEN  clocks       fail slew/func/TT: 152.6 ps (at most 60), u_descriptor/store_data2[17]$_DFF_P_/CLK; 75 of 5008 pins over
   figures: ... cell_area_um2=4478.8 ... power_mw=29.565 period_ns=1.12 setup_slack_ns=0.031977 hold_slack_ns=9.3e-05

Setup +32.0 ps, hold +0.09 ps, and no slew, port-buffer or SRAM clock-pin
miss: three of S3's four pending items are closed, and their rows were
removed. Utilisation is 51.4% ((4,478.8 + 66 + 5,617.9) / 19,754.2 um2).

The loop came from the resizer: it split the net between the last lockup
latch and the new ``scan_out[0]`` buffer and gave the new net the port's
own name, so the written netlist joined it to the port. The final stage
now renames any internal net that carries a port's name
(``flow/common/net_names.tcl``: one net in P4), and equiv, rtl and
structure failed only on that loop.

The 75 slow clock pins sit on gated leaves of the descriptor (entry and
output registers), 7 to 14 sinks spread over 40 to 64 um. Run P5 repeats
the tree stage with such leaves split into 15 um groups.

With the final stage run again (the net renamed, and the views written
again), ``signoff run signoff/rsi_port.toml`` on P4 ended:

.. code-block:: text

   OPEN  clocks       8 of 10 items passed, 855 s
   SIGNOFF OPEN rsi_port (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Structure, equiv and rtl pass, and the record check passes against the
figures written by the first P4 run. The clock-pin slew is the only open
item of the partition.

P5: the leaf split, from P4's placement
---------------------------------------

Run P5 repeats P4 from the tree stage with every leaf longer than 30 um
split into 15 um groups behind a ``BUFx4f`` each. The tree stage split 34
leaves; register mean latency 365.4 ps (P4: 364.5 ps). Global route: setup
+9.4 ps, hold +9.8 ps at FF, 3,335 hold buffers (5.42%). Its first
detailed route was stopped after eight minutes to free the machine for the
top's runs and started again from the global route database. The second
detailed route reached 10,737 and 1,556 violations in its first passes
and was stopped after 70 minutes, beside the top's sign-off run, so that
the records could land. The leaf split is committed in the tree stage's
script for the next run; its effect on routed clock-pin slew is not
measured yet.

P4s: the clock tree in SLVT, on P4's routed database
----------------------------------------------------

ASAP7's flavours share footprint and pins, so a clock buffer can change
flavour on a routed database without new wiring. A scratch session on
S4's sign-off database and SPEF swapped the 599 LVT buffers and inverters
of the clock nets to SLVT and timed it again (OpenSTA, sign-off's SDC in
func mode):

.. code-block:: text

   SS  mean register clock latency 348.8 -> 311.7 ps, max 406.6 -> 369.1 ps; setup +32.0 -> +36.7 ps
   FF  mean register clock latency 208.1 -> 198.1 ps;                          hold  +0.09 -> +0.74 ps

The partition's final stage now does this on the routed database
(``flow/rsi_port/final_pre.tcl`` with ``flow/common/clock_vt.tcl``, which
walks the tree from ``clk`` and swaps 674 cells on P4, 708 on P6). P4s is
P4's routed database through that final stage and its views, in a work
folder of its own: its slow view's mean register latency is 248.4 ps
against P4's 280.7 ps, and its LEF is P4's byte for byte. Top run T9
started on P4s's views.

P6: the leaf split, routed
--------------------------

Run P6 is the committed flow of ``127950e`` from the tree stage (P5's
leaf split), with the SLVT final stage of ``44d484d``. The tree stage split
34 leaves. Global route: setup +9.4 ps, hold +9.8 ps at FF, 3,335 hold
buffers (5.42% of cell area). Detailed route: 0 violations after 1 h 26
min on eight threads; 240,815 um of wire. Its views: mean register
latency 249.4 ps at SS and 172.7 ps at FF (P4s: 248.4 and 172.2), and the
LEF equals P4's.

``signoff run signoff/rsi_port.toml -j 6 --record`` on P6 (run S6):

.. code-block:: text

   FAIL  clocks       7 of 10 items passed, 431 s
         fail port_skew/func/SS/clk: 0.056004 ns (at most 0.056), u_descriptor/desc_data[1]$_DFF_P_/CLK at 0.345, mean 0.289; 1 of 1923 port registers over
         fail slew/func/TT: 133.2 ps (at most 60), u_descriptor/store_data2[15]$_DFF_P_/CLK; 85 of 5008 pins over
         fail slew/shift/TT: the same
   SIGNOFF FAIL rsi_port (not signed off): 26 passed; failed: clocks

Every other check passed: setup +34.2 ps, hold +1.2 ps (FF), power 30.08
mW (estimate, fakeram), drc, lvs, gatesim, mutants and the rest. The
leaf split did not cure the slew. A scratch session on S6's database
(clock-pin slew at TT, and each slow pin's net, driver and extent) found
all 85 pins on eleven gated leaves of the descriptor (``entry0_clk``,
``entry2_clk``, ``output_clk``) whose 5 to 13 sinks lie within 18 um of
each other, while the leaf's driver stands 31 to 64 um away: the split
measured the sinks' span and left them alone. The late port register
``desc_data[1]`` sits on one of them. The split now counts the driver in
the span (``flow/rsi_port/post_cts.tcl``; run P7).

P7: the leaf split counts the driver
------------------------------------

Run P7 is the committed partition flow of ``6955c9d`` from the tree stage
(the span of a leaf now includes its driver), in a work folder of its own
while the top ran on P6's views. The tree stage split 66 leaves (P6: 34).
Global route: setup +8.7 ps, hold +9.4 ps at FF, 4,311 hold buffers
(6.89% of cell area). Detailed route: 0 violations after 1 h 28 min on
eight threads; 242,750 um of wire. The final stage swapped 740 clock
cells to SLVT. Its views: mean register latency 264.6 ps at SS (P6:
249.4 ps) and latest register 337.3 ps (P6: 310.4 ps); the LEF equals
P4's.

``signoff run signoff/rsi_port.toml -D port_flow=build/flow_p7/rsi_port -j 6
--record`` (run S9):

.. code-block:: text

   FAIL  clocks       8 of 11 items passed, 999 s
         fail port_skew/func/SS/clk: 0.067783 ns (at most 0.056), u_descriptor/desc_data[4]$_DFF_P_/CLK at 0.3747, mean 0.3069; 9 of 1923 port registers over
         fail port_skew/func/TT/clk: 0.059483 ns (at most 0.056), u_descriptor/desc_data[4]$_DFF_P_/CLK at 0.2925, mean 0.233; 8 of 1923 port registers over
         fail pending/slew/*: nothing fails under the pending row rsi_port:clocks:slew/*: remove the row

The clock-pin slew now passes at every corner, and its pending row is
removed. The buffers that the split put beside the descriptor's output
registers made those registers later: ``desc_data[4]`` is 67.8 ps after
the port registers' mean at SS (56 ps allowed). Next: give the split
buffers on the descriptor's ``output_clk`` leaves the delay back, by
driving them from the leaf's driver with a larger cell or by moving the
driver to the sinks, so that the output registers return to the mean.

P8: long leaves keep their stage count
--------------------------------------

Run P8 is the committed partition flow of ``86f9ba5`` from the tree
stage, in a work folder of its own. A long leaf driven by a tree buffer
now keeps its stage count: the buffer moves to the centre of its largest
15 um square of sinks, and each other square gets a copy of it on the same
input net. The first try counted the tree builder's dummy loads
(``clkload*``) as loads other than registers and so still put buffers on
39 leaves, ``desc_data[1]``'s among them; the dummies now move with the
buffer. The tree stage then moved 23 buffers and added 43 copies, with no
buffer below a leaf's driver.

A scratch measure at the tree stage (placement parasitics, SS, the 482
registers that a port reaches through logic, by a traversal of its own
rather than sign-off's) compares the two runs:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Mean (ps)
     - Latest (ps)
     - Latest register
   * - P7
     - 295.4
     - 340.0
     - ``desc_data[1]`` (behind a split buffer)
   * - P8
     - 297.3
     - 310.6
     - ``desc_data[0]`` (on a moved buffer)

Tree stage: setup +11.3 ps at SS, hold +9.8 ps at FF. Global route:
setup +8.5 ps, hold +9.0 ps, 3,298 hold buffers (5.35% of cell area).
Detailed route: 0 violations after 1 h 13 min on eight threads, 238,305
um of wire. The final stage swapped 717 clock cells to SLVT. Its views:
setup +25.8 ps at SS; register latency 224.6 to 292.0 ps at SS, mean
248.7 ps (P7: 234.6 to 337.3 ps, mean 264.6 ps). The views' own session
reads hold -16.6 ps at FF from ``mac_bytes[0]``: it reads the SDC without
driving cells, as the views must be written. Each view now also gives its
earliest over latest output arrival: 0.831 at SS (``cfg_out_req[35]``),
0.886 at FF (``desc_valid``), 0.868 at TT. The placed abstract gained the
SLVT implant obstructions, and its OBS equals that of the routed views.

``signoff run signoff/rsi_port.toml -D port_flow=build/flow_p8/rsi_port -j 6
--record`` (run S11, 30 min):

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 60 pins over; worst u_counters/u_even/correct_word[0]$_DFF_P_/SE 0.3627 ns (at most 0.32)
                      (the same 59 or 60 pins in both modes at SS, TT and FF, up to 0.3719 ns at FF)
   FAIL  slack        fail hold/func/FF and hold/shift/FF: -0.0061 ns, u_parser/pcp[2]$_SDFF_PN0_/QN to u_parser/in_data[69]$_DFF_P_/SI; 2 of 10622 endpoints miss
   FAIL  clocks       fail pending/port_skew/*: nothing fails under the pending row rsi_port:clocks:port_skew/*: remove the row
   SIGNOFF FAIL rsi_port (not signed off): 24 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - S9 (P7)
     - S11 (P8)
   * - Port register skew at SS (ps, 56 allowed)
     - 67.8
     - 38.8
   * - Register skew at SS (ps)
     - 95.1
     - 61.0
   * - Clock-pin slew at TT (ps, 60 allowed)
     - 50.0
     - 43.2
   * - Setup at SS (ps)
     - +29.4
     - +30.1
   * - Hold (ps)
     - +0.37
     - -6.1 (FF)
   * - Cell area (um2)
     - 4,560.3
     - 4,495.9

The port registers are back at the mean. The slew misses are all scan
enable pins on one net, which the global route stage's repair had given
to a single BUFx24 (``wire5315``) with 130 loads; in P7 the same pins sat
on a BUFx12f with 80. The slew is nearly the same at every corner, so it
is the wire's. The hold misses are two scan inputs inside the parser,
6.1 ps short where the flow's own analysis had left 9.0 ps. Run P9 (below)
takes both to the flow: a fanout bound of 64 for the global route stage's
repair, and margins of 35% on slew and 15 ps on hold.

P9: fanout bound and wider margins
----------------------------------

Run P9 took P8's placement from the tree stage with a fanout bound of 64
for the global route stage's repair and margins of 35% on slew and 15 ps
on hold (``8532a1f``). Tree stage as P8's; global route: setup +5.2 ps
at SS, hold +14.5 ps at FF, 4,336 hold buffers (6.86% of cell area);
detailed route clean. Views: setup +23.3 ps at SS, register latency
225.0 to 302.0 ps at SS.

``signoff run signoff/rsi_port.toml -D port_flow=build/flow_p9/rsi_port -j 6
--record`` (run S12):

.. code-block:: text

   FAIL  electrical   fail slew/func/SS and slew/shift/SS: 502 pins over; worst u_counters/u_even/_4907_/A2 0.4041 ns (at most 0.32)
   SIGNOFF FAIL rsi_port (not signed off): 26 passed; failed: electrical

Slack now passes at every corner and mode (setup +29.2 ps at SS, hold
+0.19 ps), and so do the clocks (port register skew 47.3 ps, clock-pin
slew 47.5 ps) and the rest; utilisation is 52.1% and power 30.21 mW
(estimate). The slew misses are new and at SS only: the fanout bound made
repair put BUFx2 cells (``fanout*``) ahead of 64 loads each, such as
``u_counters/u_even/fanout6000`` on ``net5998``. Run P10 takes the bound
out again and keeps the margins.

P10: margins without the fanout bound
-------------------------------------

Run P10 is the committed partition flow of ``ad0e692`` from the tree
stage: P9's margins (35% slew, 15 ps hold) without the fanout bound.
Global route: setup +11.4 ps at SS, hold +14.5 ps at FF, 4,336 hold
buffers (6.89% of cell area). Detailed route: 0 violations after 1 h 28
min on eight threads (17 markers stood through two iterations before the
stubborn-tile pass), 240,768 um of wire. The final stage swapped 717
clock cells to SLVT. Views: setup +24.0 ps at SS; register latency 224.5
to 301.9 ps at SS, mean 249.5 ps. As in P8 and P9, the views' own session
reads hold misses at the inputs (-14.7 ps at FF), since it reads the SDC
without driving cells.

``signoff run signoff/rsi_port.toml -D port_flow=build/flow_p10/rsi_port -j 13
--record`` (run S13):

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 66 pins over; worst u_cfg_hop/local_data[27]$_DFF_P_/SE 0.3901 ns (at most 0.32)
                      (65 to 67 pins in both modes at SS, TT and FF, up to 0.4086 ns at FF)
   FAIL  slack        fail hold/func/FF and hold/shift/FF: -0.000646 ns, mac_bytes[2] to u_parser/in_bytes[2]$_DFF_P_/D; 1 of 10622 endpoints miss

Clocks, drc, lvs, power, ir, routing, gatesim and the rest passed; the
mutants check was still running when these records landed, and the run was
ended with the session, so S13 wrote no figures to ``runs/signoff.csv``
(its rows are S12's). The scan-enable pins are back over the slew limit, as in P8, at every corner
(so the wire sets it), and the 35% margin did not reach them: the global
route estimate of that net stays far under its routed slew. The next step
is a bound on the scan-enable distribution alone (its fanout or its
layers), since a bound on every net (P9) brought in weak fanout buffers.
The hold miss is one input by 0.6 ps, the size that an ECO on the routed
database should mend; that stage is still a trial.

P11: scan-enable groups and input hold pads
-------------------------------------------

Run P11 is the partition flow of ``11af5ef`` from the tree stage (the
placement is P10's). Two changes against S13's misses:

- Scan-enable groups (``flow/rsi_port/scan_enable.tcl``, sourced by the
  global route stage's hook after repair): every net with more than 32
  scan-enable loads, or with its scan-enable loads spread over more than
  30 um, gives them to BUFx4f buffers of their own, one at the centre of
  each group of at most 32 loads within 30 um, the groups found by halving
  across the longer side. In P10 one BUFx16f (``wire6079``) drove 127
  scan-enable pins over 16 x 35 um; its routed wire gave 0.39 ns.
- Input hold pads (``flow/rsi_port/hold_pads.tcl``): the data inputs
  (``mac_*``, ``desc_ready``, ``scan_in*``) are padded pin by pin up to
  25 ps of hold at FF, 10 ps beyond the repair margin, for the paths from
  those inputs only. A first start with a 25 ps margin for the whole
  repair stopped at the tree stage: 5,603 endpoints short, and repair ran
  out of buffers (RSZ-0060, worst -55.6 ps against the margin on
  ``u_parser/in_data[71]``).

Tree stage: 130 input pads on 130 endpoints (and the hop pads as in P10:
1,236 on 146 endpoints). Global route: 2 more input pads; 70 nets split
among 156 scan-enable group buffers; setup +15.2 ps at SS, hold +14.7 ps
at FF; 4,356 hold buffers (6.89% of cell area); no overflow. Detailed
route: 0 violations after 1 h 16 min on eight threads, 241,537 um of
wire. Views: setup +24.4 ps at SS, register latency 219.4 to 307.6 ps at
SS (mean 248.2 ps), 148.8 to 228.2 ps at FF.

``signoff run signoff/rsi_port.toml -D port_flow=build/flow_p11/rsi_port -j 11
--record`` (run S14) failed only on the two pending rows, which no longer
had anything under them (electrical, slack: "nothing fails under the
pending row ... remove the row"). With the rows removed from
``signoff/pending`` (``7a3a09f``), the same command at ``-j 10`` (run S15):

.. code-block:: text

   SIGNOFF PASS rsi_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   slack       setup/func/SS +0.032344 ns, scan_lockup_0/Q to scan_out[0]; hold at FF +0.005148 ns
   electrical  slew/func/SS 0 pins over; worst u_lookup/_1960_/A1 0.2574 ns (at most 0.32)
   clocks      port_skew/func/SS/clk 0.053675 ns (at most 0.056); clock-pin slew 44.89 ps at TT (at most 60);
               register skew 76.8 ps, mean latency 288.9 ps at SS
   power       30.23 mW on the run test=workload, mode func, corner TT (estimate: fakeram models)
   ir          VDD 0.414%, VSS 0.451% (at most 1)
   mutants     2 of 2 items passed (survivors as listed in the README)

figures: bench_port_mframes_per_s=148.81 bench_max_latency_cycles=9
cell_area_um2=4606.1 wire_length_um=2.4154e+05 power_mw=30.229
setup_slack_ns=0.032344 hold_slack_ns=0.005148 (``runs/signoff.csv``).
The port register skew stands 2.3 ps inside its limit. The routed
picture ``runs/rsi_port_route.png`` is drawn from P11's GDS.

Descriptor FIFO bench
---------------------

The partition's draw (S15, S18c) left one survivor in its control part,
mutant 103: ``output_free`` stuck at 0 in the descriptor FIFO's accept
(``rtl/port/rsi_descriptor.sv`` line 41). It drops a frame that resolves
while the FIFO holds 4 descriptors and ``desc_ready`` takes one in the
same cycle. The top's bench sees only the lanes, so it took the loss for a
legal drop under backpressure.

A monitor on the pins of ``dut.u_port0`` to ``dut.u_port7`` in the top's
bench was tried first. Its check found 66 such resolves in
``test=drops_aborts``, but the design check fails it:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 18 s
           fail bench/inside: 24 places where the bench reaches inside the design: tb/marten_rsi_tb.sv:84 dut.u_port0, ...

The partition got a bench of its own instead, ``tb/rsi_port_fifo_tb.sv``,
run ``test=backpressure`` as the extra bench of ``signoff/rsi_port.toml``.
The rule needs the cycle in which a frame resolves, which the interface
manual now gives ("Descriptor": 3 cycles after the last beat). It was
measured at the pins before it was written. With the FIFO empty,
``desc_valid`` rose 4 cycles after the last beat for all 118 frames of 4
to 7 beats, with and without an idle cycle. The plan's schedule
("Idle cycles inside a frame ...") gives an earlier resolve for every
frame whose last beat comes more than one cycle after beat 2, which these
figures do not show.

.. list-table::
   :header-rows: 1

   * - Command (``-j 3``)
     - Result
     - Time
   * - ``signoff run signoff/rsi_port.toml --only lock,design,bench``
     - lock, design, bench (15 of 15) pass
     - 77 s
   * - ``signoff run signoff/marten_rsi.toml --only lock,design,bench,coverage,mutants``
     - 5 passed, mutants 30 of 30 and 20 of 20
     - 13 min
   * - ``signoff run signoff/rsi_port.toml --only mutants``
     - 30 of 30 and 20 of 20, mutant 103 caught by ``rsi_port_fifo_tb.test=backpressure``
     - 10 min

The mutant's run and the run with no mutant:

.. code-block:: text

   BENCH FAIL: FIFO order
     got      length 64 error 0 ethertype 95cc time 7713265268520125926
     expected length 64 error 0 ethertype 9896 time 7713265268520125920 (cycle 483, time 542000)

   326 frames resolved: 218 descriptors taken, 108 dropped at a full FIFO
   18 frames resolved at a full FIFO while desc_ready took one
   BENCH PASS

The mutants check notes that the control part stands at 95.0% by the
top's bench alone, which is what binds at a release. The partition's bench
check noted that its runs took 42 s in all, over the 40 s aim, on a loaded
machine; the new run takes 0.01 s. Gatesim and the partition's coverage
were not run with the new bench.
