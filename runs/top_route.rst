Clock tree to final database of the top
=======================================

Run T4 took the top from a new placement to a routed, filled and extracted
database. The top was synthesized and placed against the placed abstract of
the current partition, whose time hop now registers ``time_in`` at its
pins. From the clock tree on it read a partition view written from the
partition's own clock tree stage, with the partition's clock propagated
(33 fF on ``clk``, 178 to 295 ps of insertion at SS, 132 to 206 ps at FF).
That view is an estimate, since the partition's routed views did not exist
yet. Every figure below rests on it and on the fakeram models.

Trunk layers
------------

The floorplan stores the routing layers in the database, and with them the
clock's layers. Every later global route reads them there. Run H1 set
``MIN_CLK_ROUTING_LAYER`` at the clock tree stage, where the flow no
longer reads it, so the trunk was routed with the platform's M4 to M7. On
H1's own tree database a first global route put the trunk on M4:

.. code-block:: text

   clock layers 4-7:  trunk guides M4 1303 um, M5 40 um, M6 298 um
   clock layers 6-7:  trunk guides M6 1601 um, M7 41 um
                      (the same after repair_design and an incremental route)

The top's configuration now sets ``MIN_CLK_ROUTING_LAYER = M6`` with the
other routing layers, so that the floorplan stores it. In T4 the trunk
stayed on M6 and M7 through every repair and incremental route of global
routing (M6 1617 um, M7 83 um, and 14 um on each lower layer for the via
stacks to the buffer pins).

Merger clock-gate enables
-------------------------

Before repair, the skid buffers' clock gates missed their enable setup by
up to 160 ps. The enables come from ``lane1_ready`` through the lane
arbiter, and the gate's clock pin arrived 208 ps before the mean register
arrival from which the input budget counts:

.. code-block:: text

   lane1_ready (in)                                  1269.62
   u_merger/u_skid7/u_tail_gate/u_icg/ENA            1612.61
   clock network delay (propagated)       442.69     1562.69 ^ u_icg/CLK
   library setup time                     -76.38
   slack (VIOLATED)                                  -160.31

Each gate drove 126 registers through a two-level tree of its own, so its
clock pin came about 170 ps ahead of its registers. The clock script now
clones every gate that drives more than 24 registers, splitting the
registers by position, and lets each gate (ICGx4) drive its registers
directly. The 25 gates became 122, and a gate's clock pin comes about 50 ps
ahead of its registers. The worst enable slack went from -160 to -30 ps
after repair at the clock tree stage, and stood at -74 ps at the end of
global route (see below).

The remaining miss is in the enable logic itself (input buffer, arbiter,
``head_take`` decode, ``pop``, and the OR into each gate), about 400 ps
against the 290 ps that the 560 ps input budget leaves. The flow cannot
remove it. The change proposed for the RTL is a registered ready at each
lane: a two-entry output buffer in ``rsi_merger_lane`` whose free-space
flag is a register, so that the arbiter and the skid gates no longer see
``lane_ready`` in the same cycle. It costs two 130-bit entries a lane
(about 520 flops) and no latency while the lane is ready.

Scan enable
-----------

``scan_en`` reached the end partitions 520 ps after the mean arrival, on
the placer's buffer tree, against the 370 ps that their budget leaves. A
script before the clock tree now takes the eight partition pins off that
tree and drives them from two chains of BUFx12f along the north band, one
repeater above each partition's pin. After global route the ``scan_en``
paths had 18 ps or more of slack and none was among the worst.

Results
-------

Run T5 repeated T4's clock tree stage with the fixes below, and ends there:
its clock tree stage already balances and repairs on global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - H1, global route
     - T4, clock tree
     - T4, global route
     - T5, clock tree on global routes
   * - Tap spread SS / FF, late (ps)
     - 35.1 / 31.7
     - 2.0 / 1.8
     - 4.6 / 3.5
     - 4.2 / 3.0
   * - ``clk`` to tap, late, SS / FF (ps)
     - 393.4 / not recorded
     - 325.9 / 201.1
     - 289.8 / 160.7
     - 289.3 / 160.7
   * - Top registers minus partitions' mean, SS / FF (ps)
     - +8.4 / -27.8
     - +9.0 / -34.1
     - +77.9 / +28.6
     - +13.7 / -7.6
   * - Setup WNS / TNS at SS (ps)
     - -95.5 / -690
     - -30.0 / -127
     - -90.4 / -1,897
     - -26.2 / -117
   * - Hold WNS at FF (ps)
     - -11.9
     - +10.0
     - -13.2
     - -34.1 (TNS -245)
   * - Hold buffers (share of cell area)
     - 1,906 (6.4%) at the clock tree
     - 1,351 (5.3%)
     - 4,055 (14.1%)
     - 1,749 (6.7%)
   * - Cell area without fill and taps (um2)
     - not recorded
     - 1,870
     - 2,094
     - 1,910
   * - Overflow
     - 0
     - not run
     - 0 (5.7% of resources)
     - not run
   * - Run time, four threads (min)
     - killed after 34
     - 4.5
     - 35
     - 26

Diagnosis after global route
----------------------------

- The tap spread stayed within 4.6 ps at both corners and the trunk on M6
  and M7. ``clk`` to tap is 290 ps at SS on the global routes.
- The top's own tree moved 35 ps later between the placement estimates
  on which it was balanced and the global routes, and the taps 36 ps
  earlier. At the fast corner the skid registers then captured the
  descriptor buses about 30 ps after the partitions launched them, and
  hold repair put about 2,700 buffers on those buses. That takes the hold
  buffers to 14.1% of cell area, over the 10% limit. The clock balance
  now builds global routes first, balances and repairs on them, and
  routes its delay buffers incrementally. In T5 the top's registers came
  within 14 ps of the partitions' mean at SS and 8 ps at FF, and the hold
  buffers fell to 1,749 (6.7%).
- The worst setup paths are ``u_port1/scan_in[0]`` (-90 ps), from a
  lockup latch whose clock arrives 165 ps after the mean, and the skid
  gate enables (-74 ps). The lockup latches ahead of each partition's
  scan inputs now take their clock from that partition's tap, through a
  buffer of their own beside every tap buffer, so that the arms keep equal
  loads. In T5 no ``scan_in`` path was among the worst, and the worst
  setup path was a skid gate enable at -26 ps. The top's own registers spread from 588 to 769 ps
  at SS: the tree builder reaches the registers above the end partitions
  (resets, chain ends and lockup latches) over 500 um of the strip without
  matching them to the rest. In T5, without the lockup latches, the
  latest is at 667 ps, still about 90 ps after the mean.
- The 17 trunk and tap buffers had no supply connection in H1 and T4:
  they are held (do not touch), and ``global_connect`` skips held cells.
  The clock script now joins them before holding them, and the final
  report joins any held cell again.

Detailed route
--------------

Detailed route of T4 (M2 to M7, four threads) ended its first pass with
6,055 violations after 22 minutes, and had 2,760 at 60% of its second
pass, 35 minutes in, when it was stopped to free the threads for run T5.
T4 therefore has no routed database, fill, extraction or GDS.

Not run or unchecked
--------------------

- The partition's routed views did not exist during T4 and T5, so both
  ran from the clock tree on with the view of the partition's clock tree
  stage. The make targets for the routed views (``PORT_TOP_VIEWS``) have
  not run yet.
- T5 was not taken through the global route stage, and neither run
  through detailed route, fill, extraction or GDS. The per-corner
  parasitics of the final report (``final_figures.tcl``) and the GDS merge
  with the partition's layout have not run.
- The gate-enable setup miss (-26 ps in T5), the hold miss on a scan input
  of the bridge (-34 ps) and the late registers at the ends of the strip
  remain open.
- ``signoff`` was not run on the top.

Run T6, on the routed partition's views
---------------------------------------

T6 took the top from a new synthesis (the merger's lane ready now selects
at the registers; M8 straps at a 10 um pitch, M9 straps 2.0 um wide)
through its clock tree and global route on the views of the routed
partition R3 (a copy of ``build/flow/rsi_port/views`` with the same
content, so its stamps match a plain ``make flow-top-final``).

.. list-table::
   :header-rows: 1

   * - Figure
     - T6, clock tree
     - T6, global route
   * - Tap spread SS / FF (ps)
     - 2.6 / 2.2
     - 2.7 / 1.9
   * - ``clk`` to tap, SS / FF (ps)
     - 283.5 / 157.3
     - 284.3 / 157.5
   * - Top registers' mean minus partitions' mean, SS / FF (ps)
     - +5.6 / -4.0
     - +4.7 / -4.1
   * - Top registers' latency at SS (ps)
     - 244 to 652
     - 244 to 642
   * - Setup WNS / TNS at SS (ps)
     - -216.3 before hold repair
     - -173.8 / -54,527 (1,152 endpoints)
   * - Hold WNS at FF (ps)
     - -5.3
     - +0.2
   * - Hold buffers (share of cell area)
     - not recorded
     - 3,526 (11.07%)
   * - Overflow
     - not run
     - 0 (M6 6.6%, the trunk on M6/M7)

The setup misses are ``lane*_ready`` into the lane registers through the
new select. Read at the clock tree stage, the path starts 560 ps after a
reference register whose clock arrives at 683 ps, and ends at lane
registers clocked at 569 ps:

.. code-block:: text

   682.7 ^ u_merger/u_skid3/head_data[15]$_DFFE_PP_/CLK  (reference of the input budget)
   560.0 1242.7 ^ input external delay
   ...  buffer tree of the select to 130 registers
   165.8 1780.4 v u_merger/u_lane0/_1820_/Y (OA211x2_ASAP7_75t_SL)
   1688.9 ^ u_merger/u_lane0/lane_data[20]$_DFFE_PP_/CLK
   -138.7   slack (VIOLATED)

The 114 ps between the budget's reference and the lane registers' clock
comes from the balance target: the top's own registers are balanced to
the partitions' mean register latency taken from the view, while the
budget counts from the mean arrival over all registers, which the
sign-off mean computes differently. Hold buffers went over the 10% limit
on the same skew. Both are open; the top was left in detailed route.

T6 detailed route, final database and a partial sign-off run
------------------------------------------------------------

Detailed route ended with no violations (first pass 7,788, 13 min on
eight threads); the final stage merged the routed partition's GDS. Read
after extraction (``flow/marten_rsi/final_figures.tcl``):

.. code-block:: text

   slow tap spread 23.9 ps late, 21.2 ps early; clk pin to tap 302.0 ps at most
   fast tap spread 21.1 ps late, 18.7 ps early; clk pin to tap 192.9 ps at most
   slow partition insertion 300.9 ps (Liberty), partitions' mean latency 576.3 ps, top registers' mean 558.2 ps
   final slow: setup wns -158.4 ps, tns -53044.0 ps; hold wns 18.7 ps
   final fast: setup wns 19.4 ps; hold wns -16.9 ps, tns -252.5 ps
   cells: 2322.3 um2 of standard cells; 3526 hold buffers, 257.0 um2 (11.07%)

The tap spread, within 3 ps on global routes, went to 24 ps once routed
and extracted. The trunk's guides stayed on M6 and M7; the routed wires'
layers were not read (the wire shape iterator has no Tcl binding here).

``signoff run signoff/marten_rsi.toml --only`` with every check but the
function checks, drc, equiv and rtl (``--out build/signoff/marten_rsi``)
passed lock, size, placement, grid, corners, macros, constrained,
exceptions and routing, and failed:

- structure, crossings, power and ir could not run: the clock-balance
  and ``scan_en`` scripts name new nets exactly like their buffers
  (``clk_balance6126``), which Yosys refuses in the final netlist and
  which also leaves 497 nets without parasitics (parasitics, and the flat
  timing scripts, which stop on 1,026 such nets). The nets need names of
  their own, and the top a new run from its clock tree.
- slack: setup -170.8 ps at SS on ``lane0_ready`` to the lane registers
  (1,173 endpoints), hold -16.9 ps at FF on the skid registers' scan
  inputs (49 endpoints).
- clocks: clock-pin slew up to 208.6 ps at TT (36 pins) and one port
  register 56.0 ps early against 56 ps allowed.
- electrical: data slew up to 0.399 ns in the skid buffers (73 pins at SS).
- lvs: 20,076 cells not at their place in the GDS (not diagnosed yet).
- sdc: ``scan_apb_in`` and ``scan_apb_out`` had no port budget in the
  configuration; they now do (5 ns in, 3 ns out, as the SDC), and an early
  run passes sdc with 21 of 21 items.
- levels: open, since the partition's own run is OPEN.

Flat static IR (``make flat-ir`` on the placed T6 top, the routed
partition R3): with the partition's cells at the instance powers of its
sign-off run (2.98 mW a copy) and its SRAMs at the specification's 11 mW,
VDD 2.97% and VSS 2.39% (pass). With each copy at sign-off's whole
partition figure (29.17 mW, the SRAMs' Liberty power spread over the
cells), VDD 3.09% at a top output buffer on the north edge and VSS 2.50%
(fail). The top's own power there is a vectorless estimate.

Target checks on the routed levels (``make targets-routed``): channels
12.00 um, SLVT 0.34% / 4.55% / 0.62% (partition, top, flat), hold buffers
6.38% / 11.45% / 6.69% (the top over 10%), partition utilisation 54.5%
(over 52% by more than two points). The flat clock and timing reports did
not run (the parasitics above).

T6 lvs: the GDS merge without the RVT and SLVT LEFs
---------------------------------------------------

The merge log of run T6 warned for every RVT and SLVT master:

.. code-block:: text

   Warning: Macro not found in LEF file: DECAPx10_ASAP7_75t_R - creating dummy macro (line=28928, cell=, file=6_final.def)
   Warning: Macro not found in LEF file: INVx3_ASAP7_75t_SL - creating dummy macro (line=111990, cell=, file=6_final.def)

``flow/top.mk`` passed the partition's views as ``ADDITIONAL_LEFS`` on
make's command line, which overrides the platform's own additions to that
variable (the RVT and SLVT LEFs that ``ASAP7_USE_VT`` asks for). KLayout
then placed each flipped RVT or SLVT cell with a dummy macro of no height,
a row below its place (``u_bridge/u_apb_side/_258_`` at FS 437.346,
176.310 um came out mirrored at y 176.31 instead of 176.58), and sign-off
counted 20,076 cells out of place. The views now come in through
``PORT_ABSTRACT``, which the top's ``config.mk`` reads. The T6 database
merged again with the fixed setting gave no such warning, and
``signoff run signoff/marten_rsi.toml --only lvs`` passed on it.

T7: the top on R3's views with the renamed nets
-----------------------------------------------

Run T7 repeated the top from synthesis on the routed partition R3
(``build/flow/port_views_r1``, the same views as T6) in a work folder of
its own, with the first merger change (the next head and the granted
entry in modules of their own), the nets renamed apart from their buffers,
the long clock leaves split, the ``scan_apb`` port buffers and
``SLEW_MARGIN = 20``. A first start died at global placement with
``EST-0104 inconsistent parasitics state``: ``insert_buffer`` was called
after odb edits to the scan nets, so the port buffers are now made with
odb calls.

The tree stage split 24 leaves longer than 60 um. Timing repair after the
tree ended at -131.1 ps of setup on ``u_merger/u_skid7/head_data[90]``.
The placed netlist (ideal clocks) showed why the first change was not
enough:

.. code-block:: text

   lane1_ready (in) -> input94 -> u_lane1/_587_ (OR2x6) -> place4753 -> _588_ (AND2x4)
     -> _884_ (AND3x1) -> u_skid7/place4350 -> place4349 -> rebuffer5154 (99 ps)
     -> _0811_ (NAND2x2) -> rebuffer5152 -> place3760 (17 loads) -> _0896_ (AO21x2) -> head_data[90]/D

The take still passed through the lane's free, grant and valid terms and
then crossed about 200 um of the north band to the skid, where the pop
combined it with ``head_valid``. The second change (commit ``d6a6dd8``)
gives every skid two precomputed next heads, one for ``lane_ready`` high
and one for it low, and ``lane_ready`` itself selects at the registers.
T7 keeps the first change, since it was already in the tree stage.

Global route (``grt_report.tcl``):

.. code-block:: text

   slow tap spread 3.9 ps late, 3.6 ps early; clk pin to tap 288.9 ps at most
   slow partition insertion 300.9 ps (Liberty), partitions' mean latency 571.4 ps, top registers' mean 576.4 ps, skew 5.0 ps
   cells: 2853.8 um2 of standard cells; 4357 hold buffers, 317.6 um2 (11.13%)
   worst slack max -76.38
   worst slack min -17.93

Detailed route ended with no violations (passes 7,967, 1,315, ..., 0;
about an hour on six threads beside other runs). The merge log had no
dummy-macro warning. After extraction (``final_figures.tcl``):

.. code-block:: text

   slow tap spread 19.3 ps late, 17.0 ps early; clk pin to tap 305.8 ps at most
   slow partition insertion 300.9 ps (Liberty), partitions' mean latency 579.3 ps, top registers' mean 557.5 ps, skew -21.8 ps
   fast tap spread 17.0 ps late, 14.9 ps early; clk pin to tap 197.2 ps at most
   final slow: setup wns -61.8 ps, tns -18049.7 ps; hold wns -9.3 ps, tns -28.7 ps
   final fast: setup wns 82.1 ps, tns 0.0 ps; hold wns -25.6 ps, tns -65.6 ps
   cells: 2853.8 um2 of standard cells; 4357 hold buffers, 317.6 um2 (11.13%)

Against T6: setup -61.8 ps instead of -158.4 ps, the tap spread 19.3 ps
instead of 23.9 ps (still over 15 ps), and the hold-buffer share
unchanged at 11%. On T6's routed trunk the east arm of the first level
came 13.6 ps later than the west one (``clk_trunk_1_1/Y`` 187.0 ps,
``clk_trunk_1_0/Y`` 173.4 ps at SS), with each arm about 260 um of M6
and a few M4 and M5 jogs near its buffers; the global routes had them
within 3 ps. The spread therefore comes from the detailed route of the
trunk, and is open.

T8: the second merger change on P4, stopped in the tree stage
-------------------------------------------------------------

Run T8 started the top on P4's views with the second merger change, M8
straps of 0.62 um at 2.4 um with the V6 via fix, and the longer pins. Its
tree stage stopped in the global route that the clock balance runs on:

.. code-block:: text

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The same grid on T7's placement routed globally without overflow (M6 at
3.20% usage against 4.45% with T7's own grid), so the grid alone does not
explain it. T8's placement differs in the merger, which now has a 2:1
select for every skid and lane bit (about 1,100 more cells in the north
band). No congestion map was written in that stage, and the cause is open;
the top was not run again in this pass, for lack of time.

T7 whole sign-off run and flat timing
-------------------------------------

``signoff run signoff/marten_rsi.toml -D top_flow=build/flow_t7/marten_rsi
-D port_views=build/flow/port_views_r1`` ran every check on T7. With the
nets renamed, structure, crossings, power, ir and the netlist checks ran
for the first time at the top. Passed: placement, size, grid, design,
parasitics, crossings (8 groups), macros, corners, coverage, bench,
gatesim, routing, exceptions, constrained, sdc, power, mutants, ir and
lvs. Failed:

.. code-block:: text

   FAIL  structure    fail latch: 29 latches not listed under [[allow]] what = "latch": scan_lockup_1_0, ...
                      fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], apb_addr[1]
   FAIL  electrical   fail slew/func/SS: 2 pins over; worst u_bridge/u_apb_side/held_data[14]$_DFF_P_/D 0.3533 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.074408 ns (at least 0), lane0_ready to u_merger/u_skid0/head_data[12]$_DFF_P_/D; 752 of 7697 endpoints miss
                      fail hold/func/FF: -0.016611 ns (at least 0), scan_in[3] to u_port0/scan_in[3]; 2 of 7647 endpoints miss
   FAIL  equiv        fail macros: 28 of 2336 macro inputs differ from the synthesised netlist: u_port7/scan_in[0], ...
   FAIL  clocks       fail port_skew/func/SS/clk: 0.062316 ns (at most 0.056), u_merger/u_skid2/desc_ready$_SDFF_PN0_/CLK at 0.4952, mean 0.5575
                      fail slew/func/TT: 86.257 ps (at most 60), u_chain_ends/west_request_fields[15]$_DFF_P_/CLK; 32 of 2667 pins over

The run also failed drc, levels and record:

.. code-block:: text

   FAIL  drc          fail rule/M5.W.5: 4 of 'Min. vertical width of M5 : 44nm' at (403.21, 179.26) in marten_rsi ...
                      fail rule/M6.W.2: 1651 of 'Max. vertical width of M6 : 640nm' at (400.52, 169.16) in marten_rsi ...
                      fail rule/V6.S.1-2-3: 84049 of 'Min. spacing between V6 : 45nm' at (405.76, 173.70) in marten_rsi ...
                      note: the deck ran on 386 of the die's 1926 windows; --seed draws others
   FAIL  levels       fail rsi_port: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL marten_rsi (not signed off): 21 passed; failed: equiv, rtl, structure, drc, slack, clocks, electrical, levels, record

The drc classes are the three that the T6 run found, on T7's grid, which
predates ``pdn_vias.tcl`` and the longer pins. Levels fails because the
partition's own run judged P4, not R3, and record because the top has no
figures in ``runs/signoff.csv`` yet. The configuration now lists the top's
lockup latches and the two unread address bits under ``[[allow]]``, and
holds the partitions' ``scan_in`` pins at 0 in the comparison (the top's
stitch rewires them, and inside the partition they reach only SI pins).
``--only structure,equiv`` on T7 then passed both; rtl was not run again. The setup miss
is the skid path that the second merger change removes. The leaf split
now starts at 30 um instead of 60.

Flat timing (``make targets`` with T7's sign-off netlist and parasitics
and R3's routed netlist and SPEF for each copy):

.. code-block:: text

   slow func   worst setup -51.7 ps (lane0_ready to u_merger/u_skid0/head_data[12])
               worst hold  -30.9 ps (scan_in[3] to u_port0/u_time_hop/time_held[57]/SI)
               desc u_port2 -> merger   setup 323.7 ps, hold -2.2 ps (FAIL); other hops pass
   slow        insertion delay 634.0 ps (FAIL), skew over registers 108.0 ps (FAIL), tap arrival spread 18.2 ps (FAIL)
   fast func   worst setup +906.3 ps, worst hold -13.8 ps; tap arrival spread 16.5 ps (FAIL)

The configuration, time and scan hops between neighbours pass in both
modes. Target checks on T7 with R3: channels 12.00 um, SLVT 0.34% / 3.41%
/ 0.62%, hold buffers 6.38% / 11.26% (over 10%) / 6.74%.

T8 diagnosis: the tree stage's global route
-------------------------------------------

Two scratch runs on T8's placement (P4's views, the committed grid):

- Global route of the placed top with the flow's layer adjustments
  (``global_route -allow_congestion``, 30 congestion iterations): it
  needed extra iterations and ended without overflow (M2 18.1%, M4 22.0%
  and M6 4.5% of the derated resources; 408,616 um, against T7's 320,380
  um, with 5,489 more nets).
- T8's tree stage again, with the leaves now split from 30 um (41
  buffers, against T8's 23 from 60 um), stopped after the balance's first
  global route: no overflow, and no congestion report was written.

The overflow in T8 was therefore marginal and the stage's routes serve
only as wire estimates for the balance, so the balance's global routes
now take ``-allow_congestion`` and write any overflow to
``4_cts_congestion.rpt``; the global route stage still judges it.

T9: P4s's views, the top's clock tree in SLVT, stopped in the tree stage
------------------------------------------------------------------------

T9 ran the committed top flow of ``44d484d`` on P4s's views (P4 with its
clock tree in SLVT). The tree stage swaps the trunk, the taps and the
top's own tree to SLVT after the leaf split (``clock_vt.tcl``; its first
attempt stopped on ODB-0368, since the trunk buffers are dont_touch, and
the script now lifts that around the swap). Clock figures at SS:

.. code-block:: text

   after the tree builder   clk pin to tap 338.4 ps; partitions' mean latency 609.3 ps (P4s insertion 291.6 ps)
   in SLVT                  clk pin to tap 291.0 ps; partitions' mean latency 564.9 ps; top registers 267.3 to 470.6 ps
   on global routes         clk pin to tap 253.1 ps; partitions' mean latency 528.3 ps; top registers 222.4 to 622.8 ps

On global routes the gate ``u_merger/u_skid7/u_tail_gate/u_icg_clone1``
(x = 971 um) came 94 ps after the partitions' mean, so the balance, which
can only add delay, left it there, and repair then stalled at -93.9 ps
(``u_chain_ends/west_request_fields[35]/SI``) for over an hour. Walking
its clock path in the database: the top's one root beside the trunk's
root (x = 557 um) fed a tree that the tree builder grew along the whole
1,117 um band, east to a buffer at x = 775 um, back west to a leaf buffer
at x = 662 um, then east again through two repair buffers to the gate.
T9 was stopped in its tree stage.

The top's registers now hang on eight local roots, one beside each tap
buffer, each fed from its tap's arm through a ``BUFx4f`` and taking the
registers and gates nearest that tap in x (``flow/marten_rsi/clock.tcl``);
the balance puts a common delay ahead of each root and a delay ahead of
each gate group (``clock_balance.tcl``). The first tree stage of T10
stopped in the balance, since the ungated registers of all eight roots
formed one group; they are now grouped per root, and a group with no pin
of its own takes its root's delay only.

T10: local roots for the top's registers, on P6's views
-------------------------------------------------------

T10 ran the committed top flow of ``61b24da`` from the placement (T9's,
which is T8's) on P6's views, in a work folder of its own, with eight
threads.

.. code-block:: text

   tree stage (35 min)       clk pin to tap 331.2 ps (LVT) -> 284.1 ps (SLVT); 29 leaves split
   on global routes          tap spread 7.6 ps; partitions' mean latency 530.0 ps; top registers 218.6 to 422.0 ps
   balance                   8 root delays of 6 to 10 BUFx2; 134 groups at 509.0 to 554.0 ps (target 530.0 ps)
   after repair              top registers' mean 532.0 ps against the partitions' 530.0 ps at SS (-46.8 ps at FF); 1,594 hold buffers
   global route (26 min)     no overflow (6.74% of resources; M6 3.91%); tap spread 15.7 ps, u_port2 10 ps after the rest
   detailed route (49 min)   first pass 10,353 violations, 0 at the end; 379,184 um
   after extraction          tap spread 10.0 ps (SS), 8.6 ps (FF); clk pin to tap 273.0 ps; top registers' mean 544.9 ps against 547.6 ps
   final (flow, extracted)   slow setup -70.7 ps (u_port0/scan_en, flow budget only), -69.0 ps on lane1_ready to u_skid7; fast hold -1.7 ps
                             1,799 hold buffers, 3.96% of the top's cell area (T7: 11.1%)

The local roots removed T9's late branch, and repair converged in the
tree stage. The trunk's guides hold about 190 um on M1 to M5 (pin access
at the taps and their feeds), and u_port2's arm came 10 ps late on global
routes; extracted, the taps spread 10.0 ps.

The worst setup path left is an input port: ``lane1_ready`` has 560 ps of
external delay, then crosses about 415 um of the north band from the lane
ports to ``u_merger/u_skid7`` through ten buffers (1,172.8 to 1,618.3 ps at
SS), and misses by 69 ps in the flow. The skid registers sit beside their
partitions, so ``lane*_ready`` fans out over the whole strip. The
descriptor hops into the skids had over 300 ps of setup slack flat in T7,
so the skid head and tail registers can move toward the lane ports (a
region at the strip's centre); that is the next change.

T10 flat timing and target checks
---------------------------------

``make targets TARGETS_STAGE=t10`` with T10's sign-off netlist and
parasitics (S10) and, for each copy, P6's (S6); ``-k``, two threads:

.. code-block:: text

   check_targets        utilisation 51.5% (P6); channels 12.000 um; SLVT 2.72% / 3.25% / 2.77%;
                        hold buffers 5.42% / 4.08% / 5.31% (partition / top / flat): PASS
   slow func   clock    insertion delay 611.9 ps (FAIL), skew over registers 115.8 ps (FAIL), tap arrival spread 9.8 ps
   slow shift  clock    insertion delay 600.4 ps (FAIL), skew over registers 102.8 ps (FAIL), tap arrival spread 9.8 ps
   fast func   clock    insertion delay 422.7 ps, skew 85.2 ps, tap arrival spread 8.3 ps
   slow func   timing   worst setup -17.3 ps (u_port7/scan_lockup_0 to scan_out[0]),
                        worst hold -27.0 ps (u_port5 desc_data[111] to u_merger/u_skid5/tail_data[111]);
                        desc u_port0..7 -> merger hold -18.7, -22.8, -13.6, -15.2, -19.1, -27.0, -9.5, -1.8 ps (FAIL);
                        configuration, time and scan hops and neighbour hold pass
   slow shift  timing   worst setup +919.4 ps, worst hold +21.5 ps
   fast func   timing   worst setup +84.9 ps, worst hold -27.5 ps (scan_in[3] to u_port0/u_time_hop/time_held[60]/SI);
                        desc u_port1, u_port2, u_port5 -> merger hold -1.1, -0.0, -11.1 ps (FAIL)

Against T7 with R3, the tap spread passes (18.2 -> 9.8 ps), the top's
hold-buffer share passes (11.26% -> 4.08%), and insertion (634.0 ->
611.9 ps) and skew (108.0 -> 115.8 ps) still miss at SS. The descriptor
hops miss hold flat at SS, where the top's own analysis on P6's views
read +12.5 ps hold at SS, so the views give the descriptor outputs a
later earliest arrival than the flat netlist does. The descriptor's output
registers are also the ones that S6 and S9 find away from the port
registers' mean; whether that explains the difference is not yet
diagnosed.
The fast shift run: worst setup +1,015.5 ps, worst hold -15.0 ps (``scan_in[3]``
to ``u_port0/u_time_hop/time_held[60]/SI``, the scan port hop into
``u_port0``).

S10: whole sign-off run on T10
------------------------------

``signoff run signoff/marten_rsi.toml -D top_flow=build/flow_t10/marten_rsi
-D port_views=build/flow/rsi_port/views -j 9 --record`` (70 min, drc 4,215 s
on 404 of 2,016 windows):

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 10 pins over; worst u_merger/u_lane0/u_grant_data/_1227_/B 0.3234 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.062674 ns, lane1_ready to u_merger/u_skid7/head_data[87]$_DFF_P_/D; 174 of 7697 endpoints miss, by 4.952 ns in all
                      fail hold/func/FF and hold/shift/FF: -0.001682 ns, u_merger/u_skid4/tail_data[34] to u_merger/u_skid4/head_data[29]/SI; 9 of 7647 endpoints miss
   FAIL  macros       fail lef/rsi_port: 2 differences from the LEF that the layout was made with: the obstructions on SLVTN, the obstructions on SLVTP
   FAIL  clocks       fail slew/func/TT and slew/shift/TT: 74.209 ps (at most 60), scan_lockup_4_0/CLK; 4 of 2667 pins over
   FAIL  drc          fail rule/M6.W.3: 103 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (61.27, 6.66) ...
                      fail rule/M7.AUX.3: 21349 of 'M7 may not bend' at (740.52, 169.48) ...
   FAIL  levels       fail rsi_port: no run of its own has judged this GDS
   SIGNOFF FAIL marten_rsi (not signed off): 23 passed; failed: macros, drc, slack, clocks, electrical, levels

Passed: lock, size, placement, structure, grid, design, equiv, rtl,
parasitics, corners, crossings (8 groups), bench, constrained,
exceptions, sdc, power (3.55 mW for the top's own cells, estimate),
gatesim, coverage, routing, ir (bump sources), mutants (one survivor in
the all draw, the APB side's synchroniser reset), lvs and goals. Against
S7 (T7), the port register skew, the hold at ``scan_in[3]`` and the three
drc classes of the old grid (V6.S.1-2-3, M6.W.2, M5.W.5) are gone. The
two new drc classes are not yet diagnosed: the M6 markers sit near the
south edge, and the M7 markers along the north band, where the trunk and
the top's own wiring run. The macros item follows from the SLVT swap: the
top was placed against the placed partition's abstract, which has no
SLVT implant, while the routed views have it. ``levels`` fails because
the partition's own whole run (S9) judged P7, and T10 merges P6.

T11: the merger at the centre (stopped)
---------------------------------------

Run T11 was the top flow from synthesis on P8's placed abstract, with the
merger, the APB bridge and the top registers guided to the north band
within 230 um of the centre by a placement region. In T10 the skids stood
beside their partitions, so ``lane1_ready`` crossed up to 415 um of the
band to the skid7 heads, whose ready select it is, and missed them by
62.7 ps at SS after its 560 ps of external delay (S10's path spends 490 ps
from the pin to the register in twelve buffers). The descriptor hops had
over 200 ps of setup slack.

A region of four boxes (the band and three channels) failed: global
placement kept the group to the region's bounding box, over the
partitions, and legalisation stopped on ``u_skid6`` (DPL-0017). With one
box, legalisation keeps the region's rows to its own group, and 507 cells
that were no members (port buffers, chain ends, repair buffers) found no
row (DPL-0036), so the region was removed after global placement. That
placement put the skids' mean x between 379 and 753 um (T10: 132 to 983
um). A scratch global route of it overflowed badly after two extra
iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1041184        268331           25.77%             4 /  0 / 994
   M4              969399        262126           27.04%             4 /  0 / 1031
   M6             2025109        185621            9.17%             6 /  0 / 6928
   Total          9857742        890396            9.03%            16 /  5 / 8966

Most of it lay at x 350 to 500 um and 650 to 800 um, the ends of the
region, over the partitions on M6 and in the 10.8 um band. The tree
stage's balancing route on the same placement was still iterating after
45 minutes, where T10's whole tree stage took 35, so the run was stopped
and the region withdrawn. At 230 um the skid7 heads would still have been
about 230 um from the lane pins, which saves roughly a third of the ready
path's 490 ps, so the region alone would not have closed it either.
``lane1_ready`` stays open.

T12: the committed top flow on P8's views (stopped)
---------------------------------------------------

Run T12 is the top flow of ``91dd33a`` from synthesis (the placed
abstract changed) on a copy of P8's views (``PORT_TOP_VIEWS``), without
the centre region. It carries the placed abstract's SLVT implants, the
supply-stack changes, the lockup clock buffers, the early derates on the
views and the margins of 15 ps on hold and 30% on slew.

The tree stage's view check passed (SDC 0.80; P8's views 0.831 at SS,
``cfg_out_req[35]``, and 0.886 at FF, ``desc_valid``). Three groups of
lockup latches stood 28 to 88 um from their tap and got a buffer beside
them. After balancing and repair (36 min for the balance on global
routes):

.. code-block:: text

   slow tap spread 12.7 ps late, 11.5 ps early; clk pin to tap 254.9 ps at most
   slow partitions' mean latency 511.5 ps, top registers' mean 513.9 ps, skew 2.4 ps
   fast tap spread 11.6 ps late, 10.3 ps early; clk pin to tap 157.8 ps at most
   fast partitions' mean latency 348.1 ps, top registers' mean 307.1 ps, skew -41.0 ps

The tree stage's repair ended with setup at +0.6 ps (flow analysis, SS)
and hold repair stopped 15.5 ps short of its 15 ps margin on a descriptor
hop (``u_skid2/tail_data[44]``), which the early derate on the views now
makes visible. The global route stage then ended its 30 extra iterations
with 177 overflows (174 on M6, in a few cells of the band between x 300
and 500 um) and stopped on GRT-0116; T10's placement had routed with none.
A second start let the first route go on with the overflow
(``-allow_congestion`` in ``GLOBAL_ROUTE_ARGS``), but the stage's own
incremental route after the slew repair (34 minutes) stopped on GRT-0116
again, since the platform script routes incrementally without that flag.
The setting was taken out again. Between T10 and T12 the hold padding at
the tree stage grew with the early derates on the views (1,961 hold
endpoints at the tree stage, mostly descriptor hops into the skids, which
stand in the band); that the padding is what fills the band at x 300 to
500 um is the first suspect and was not checked. Freeing the kit's hold
cells (HB*), which ``DONT_USE_CELLS`` bars with ``*xp*``, would pad with
fewer cells. Nothing of T12 has been judged by sign-off.

T13: lane ready trunks (stopped)
--------------------------------

Run T13 is the top flow of ``11af5ef`` from the tree stage on T12's
placement and a copy of P10's views. Its tree stage first built a trunk
for each lane ready input (``flow/marten_rsi/lane_ready.tcl``, withdrawn
in ``e1fe878``): the placer's buffers behind the input buffer were taken
out (21 on ``lane0_ready``, 28 on ``lane1_ready``), a BUFx12f repeater
went every 60 um along the lowest band row each way from the input buffer,
and the 643 loads of each lane were split into groups of at most 24 within
20 um, each behind a BUFx6f at its centre fed from the nearest repeater
(35 and 37 groups, 6 and 7 repeaters).

On T12's placement with the trunk, estimated at placement with the
platform's wire values, the path to ``u_skid7/head_data[79]`` read:

.. code-block:: text

   input94/Y (BUFx12)                     54.4 ps
   lane1_ready_trunk_east_1 .. _7         43.0 40.8 46.5 54.4 51.4 47.4 40.0 ps
   lane1_ready_group_31/Y (BUFx6f, 20)    38.7 ps
   skid7 inverter, two placer buffers, AO21   116.7 ps
   slack                                  -57.1 ps (ideal clocks)

so each 60 um of trunk cost 40 to 54 ps at SS, 0.7 to 0.9 ps/um, no
faster than the placer's own buffering (about 0.75 ps/um over 415 um in
S10's path). The tree stage's repair then ended 130.4 ps short of setup on
``u_skid7/head_data[90]`` (669 endpoints), where T12 without the trunk had
ended +0.6 ps, and the run was stopped before global routing. The trunk is
withdrawn.

This was the third approach to ``lane1_ready`` after the next values
precomputed for the ready select in the RTL (T6, T7) and the merger held
at the centre (T11). What limits it: the pin stands at x 562 um and the
farthest skid head at 1,011 um, and the ready select of the lane's 643
loads needs about 0.7 ps/um at SS over that distance plus about 150 ps of
local fan-out and select logic, against the 1,120 ps period less the
560 ps budget, the 34 ps uncertainty and the register's setup (about
500 ps). In S10 the skid7 heads were clocked 90 ps before the register
from which the budget counts (``u_skid1/head_data[79]``, 583.7 ps at SS),
so that skew, not the path alone, made the 62.7 ps miss; T12's tree stage
balanced the top's register groups to within about 10 ps of the
partitions' mean (flow analysis: setup +0.6 ps after repair), and its
routed figure is not known. Skids at the centre, as the plan draws them, would bring
the descriptors of all eight ports through the band (T11).

T12b and T12c: the band at global routing
-----------------------------------------

Two global route trials on T12's tree-stage database (P8's views), each
from a pre-route hook (``flow/marten_rsi/grt_pre.tcl``):

.. code-block:: text

   T12   platform derate 25% on every layer        M6 174 (2 at most in a cell)   total 177
   T12b  M6 and M7 derated 10%                     M6 108 (6 at most)             total 111
   T12c  T12b, lane cells and hold buffers padded  M6  90 (2 at most)             total 91

The listed cells of T12b lie at x 367.65 um, y 171.6 to 176.7 um (the
band), on nets of ``u_merger/u_lane0/u_grant_data``, the skid2 heads and
hold and repair buffers, with a capacity of 17 to 22 tracks on M6. In the
band at x 355 to 385 um the tree stage left 116 hold buffers (T10: 23;
1,205 merger cells in both). The padding (7,300 cells, a site each side)
moved cells at most 1.6 um. Both measures stay, and every global route of
the stage now accepts the remaining overflow for the detailed router
(``683fb60``), since the platform script stops on any overflow at each
incremental route after repair and ``GLOBAL_ROUTE_ARGS`` reach only the
first route. Detailed routing thus starts with some overflow on M6 in the
band, which M6's 4.3% use over the die leaves the router room to resolve;
its violation count decides.

T14: the committed top flow on P11's views
------------------------------------------

Run T14 is the top flow of ``683fb60`` in ``build/flow_p11`` (both levels in
one folder, so that the top reads P11's views and merges P11's GDS), from
the tree stage on T12's placement (the placed abstract is the same for P8
to P11).

Tree stage (42 min; the balance on global routes 41 min): the view check
passed (SDC 0.80; P11's views 0.830 at SS, ``cfg_out_req[35]``, and 0.885
at FF, ``desc_valid``); the lockup latches of u_port1 and u_port4 stood
55 and 88 um from their taps and got a buffer beside them. After balancing
and repair:

.. code-block:: text

   slow taps (early/late ps): u_port0 227.3/255.6 u_port1 227.3/255.6 u_port2 219.5/247.0 u_port3 218.9/246.2
                              u_port4 232.4/261.7 u_port5 230.8/259.7 u_port6 247.1/278.4 u_port7 245.1/275.9
   slow tap spread 32.1 ps late, 28.2 ps early; clk pin to tap 278.4 ps at most
   slow partitions' mean latency 538.5 ps, top registers' mean 540.3 ps, skew 1.8 ps
   fast tap spread 31.9 ps late, 28.1 ps early; clk pin to tap 181.2 ps at most
   fast partitions' mean latency 371.2 ps, top registers' mean 326.0 ps, skew -45.2 ps

The tap spread on the tree stage's balancing route is 32.1 ps, where T12
and T13 read 12.7 and 11.9 ps on the same H-tree script: u_port6 and
u_port7 (one level-2 arm) come 31 ps after u_port2 and u_port3. The tree's
arms are equal by construction, so the difference lies in the arms' global
routes. A scratch global route of T14's tree-stage database put each tap
buffer's net to its partition's clock pin at 6.8 to 10.3 um of guides, so
the tap nets do not explain it; the arms' own routes were not read in this
session, and the specification's 15 ps is missed at this stage. The tree stage's repair ended 112.3 ps short
of setup on ``u_port0/cfg_in_req[2]`` (30 endpoints, flow analysis; the
chain request leaves ``u_chain_ends`` at the centre through two BUFx3 over
about 480 um), and hold repair stopped 35.5 ps short of its 15 ps margin
on ``u_skid2/tail_data[68]``.

Global route stage: the pre-route hook padded 7,370 lane and hold cells;
the first route ended with 113 overflows (M6 106, at most 4 in a cell),
which the stage now accepts. Slew repair took 29 min (repair_design), and
the timing repair ended with setup 24.6 ps short on the skid7 heads
(``lane1_ready``; 346 endpoints; the chain request paths no longer the worst) and
hold within 4.6 ps of its 15 ps margin (``u_skid2/tail_data[70]``).

The stage then failed after 2 h 2 min, before writing its database: after
the incremental routes (each with GRT-0115, overflow accepted) the platform
script's antenna repair reported no violation, and the next
``estimate_parasitics -global_routing`` stopped with EST-0005 ("Run
global_route before estimating parasitics"), so the global routes were
gone by then. T14 stopped there; the top was not detailed-routed or judged
by sign-off in this run. The timing repair alone took 77 min (4,635 s), of
which most went to the skid heads' setup, which it could not mend, and to
the skid tails' hold.

A scratch session on T12c's pre-route database (P8's views) repeated the
sequence: a first route and an incremental route, both with the overflow
accepted, each left routes that ``estimate_parasitics -global_routing``
read; after ``repair_antennas -iterations 5`` (no diode cell in the kit:
GRT-0246) the same estimate stopped with EST-0005. The top's global route
stage therefore skips the platform's antenna repair
(``SKIP_ANTENNA_REPAIR=1``, in the stage's own key, so that T14's tree
stage stands); T10 had no antenna violation at either routing stage, and
the detailed route stage keeps its own antenna check and repair. The next
start of T14 is its global route stage.
