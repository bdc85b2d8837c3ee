Release 1.1 ECO: error frames to the miss queue
===============================================

Release 1.1 changes one select in ``rsi_lookup``: a frame that ends with
``mac_error`` takes its descriptor's queue from ``CONTROL.MISS_QUEUE``,
hit or miss. The change is made as an ECO on release 1.0's routed
partition (P11c, rebuilt by ``make`` from the committed 1.0 files). The
top's database is release 1.0's own; only the partition inside it
changes. The flow is ``flow/eco/``; the sign-off configurations are
``signoff/rsi_port_eco.toml`` and ``signoff/marten_rsi_eco.toml``.

Finding the change
------------------

``flow/eco/changed_cone.py`` reads release 1.0's synthesis and that of
the changed RTL (the same settings, ``make eco-port-synth``). It compares
the two netlists module by module with source attributes set aside, and
only ``rsi_lookup`` differs. Both versions of that module are cut at every
register and instance pin and compared output by output in Yosys
(``equiv_make``, ``equiv_simple``), with every internal name hidden so
that only ports and register pins are matched:

.. code-block:: text

   changed modules: rsi_lookup$rsi_port.u_lookup
   rsi_lookup$rsi_port.u_lookup: 1451 compared points, 1448 equal, 3 changed
   changed points: res_descriptor[73] res_descriptor[74] res_descriptor[75]
   new cone: 8 cells: _3317_:AO21x1_ASAP7_75t_R _3316_:NOR2x1_ASAP7_75t_R
     _2654_:NAND2x1_ASAP7_75t_R _1624_:INVx1_ASAP7_75t_SL _2656_:AO21x1_ASAP7_75t_R
     _2655_:NOR2x1_ASAP7_75t_R _2658_:AO21x1_ASAP7_75t_R _2657_:NOR2x1_ASAP7_75t_R
   old cone read only by the changed points: 6 cells: _2657_ _2658_ _2659_ _2660_ _3320_ _3321_
   expected change: 8 cells added, 6 removed, 20 nets routed again or removed

The three points are the queue field of ``res_descriptor``. The new cone
forms ``best_hit & ~info_error`` once (an inverter and a NAND2) and, for
each bit, a NOR2 and an AO21 between ``best_queue`` and ``miss_queue``.
Its inputs are register pins (``best_hit``, ``info_error``,
``best_queue[2:0]``) and the partition's ``miss_queue`` nets, which the
script finds by name in the database through the parent's instance
connections. The expected change was written into the configuration's
goals before the database was edited.

The edit
--------

``flow/eco/port_eco.tcl`` reads release 1.0's ``6_final.odb``, gives each
changed point's net its new driver, adds the cone's cells and removes the
old cone that nothing else reads (six cells, none a register). Each new
cell is placed at the centre of the pins that it connects to and
legalised with every other cell held FIRM, then filler cells are placed
again. The 17 nets whose pins changed lose their wires; the three nets
inside the old cone go with it.

Routing took four runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Method
     - Result
   * - E1a
     - incremental global route and ``detailed_route`` on the edited database
     - stopped by hand after 30 min: the detailed router had guides for all
       31,912 nets (``DRT-0157 Number of guides: 294131``) and reassigned the
       tracks of every wire
   * - E1b
     - every other routed net made special with its wire's shapes as special
       boxes, its wire detached and restored after routing
     - ``[ERROR DRT-0218] Guide is not connected to design for net
       u_dest_table/net3215``: the release's guides stay on the held nets
   * - E1c
     - as E1b, with the held nets' guides cleared
     - routed the 17 nets clean in 1 min 40 s, then crashed writing access
       points (``Signal 11`` in ``odb::dbITerm::setAccessPoint``); ``pin_access``
       alone crashes the same way on the release database once nets are special
   * - E1d
     - as E1c, from the placed DEF in a session of its own
       (``flow/eco/port_eco_route.tcl``)
     - ``GRT-0014 Routed nets: 17``, detailed route 45, 5, 4, 0 violations,
       no antenna violation, 31,895 nets held

E1d's sign-off trial (``signoff run signoff/rsi_port_eco.toml --only``
the layout, timing and equivalence groups, about 15 min) passed every group
but ``routing``:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 921 s
           fail rules/Corner_Spacing/M3: 3 in .../routing/violations.txt:
             net2556 and u_lookup/_0000_ at 67.527 65.501 um,
             u_lookup/eco_0_n2087 and u_regs/runt_count[28] at 68.571 74.189 um,
             u_lookup/eco_0_n2881 and u_regs/u_runt_count/_106_ at 68.751 74.573 um

Each miss is between a new wire and a held one. The detailed router had
reported none: it keeps a new wire at the spacing of a special shape, but
it does not hold it to the corner spacing of the layer (M2 and M3 ask
0.020 um between convex corners, against 0.018 um of spacing). Three ways
to make the router keep the corner spacing were tried:

.. list-table::
   :header-rows: 1

   * - Run
     - Change to E1d
     - Result
   * - E2
     - touched nets on a non-default rule of twice the spacing
     - 263, 93, 89, 66, 63, 63 violations in the first six passes, stopped
   * - E3
     - no special nets: ``set_nets_to_route`` with the 17 touched nets, every
       other net routed and without guides
     - 156 guides only, but the first pass found 350 violations on held wires
       (M1 107 and M2 203 spacing) and took 16 min; stopped, since it would
       route held nets again
   * - E4
     - non-default rule 4 nm over the minimum spacing on M2 to M5
     - 248, 75, 61 violations, then no progress; stopped
   * - E5
     - the same rule on M3 to M5 only, M2 at the minimum
     - 156, 50, 20, 19, 14, 14, then 5 violations (2 shorts on M2, 2 on M3,
       1 spacing on M3) through six more passes; stopped

A non-default spacing holds a touched net off the neighbouring track along
its whole length, and where the release's wires are dense the router
cannot find such tracks near the pins. The corner rule only needs room at
the held wires' ends. A fourth try (E5g) gave each held M2 and M3 segment
end near the touched nets an 8 nm guard square at each corner, which held
new wires off the held corners as the rule asks, but also off the next
track past every end: 264, 54, 36, 15 violations, then between 11 and 37
for 35 more passes, stopped.

The router does check corners against obstructions. In E6 the held nets
stay special, and in addition each of their wire segments on M2 and up
within 3 um of the touched nets' cells is copied as a routing obstruction
for the routing session only (32,579 obstructions); the detailed router
went 45, 1, 1, 0, and sign-off's routing check on E6 passed (6 of 6). E7,
the flow as committed, adds the metal of the held nets' vias
(100,835 obstructions) and went 63, 0. The obstructions are removed
before the database is written.

The final database: release 1.0's, with its hierarchy (E8)
-----------------------------------------------------------

E7's final database was the routing session's, read from DEF, and so had
lost the module hierarchy of release 1.0's database (S42 below shows what
that did to the views). From E8 the routing session hands back only the
touched nets' wires: ``flow/eco/wire_text.tcl`` writes each wire as its
wire operations (paths, points, vias and patches, with layers and vias by
name), and ``flow/eco/port_eco_splice.tcl`` writes them into the placed
database that ``port_eco.tcl`` left (release 1.0's database with the
edits, whose new cells now also join their module, ``u_lookup``). Each
carried wire is read back and must equal the routing session's operation
for operation, and no net of two pins or more may lack a wire. From
``build/eco/rsi_port/eco.txt`` (``make eco-port``, 10 min 7 s):

.. code-block:: text

   nets routed again: 17
   nets held: 31895, their shapes near the touched nets as 100835 obstructions
   wires carried into the hierarchical database: 17 nets, 2025 wire operations, each read back equal
   module hierarchy kept: 84 module instances
   antenna check: 0

Both checks of the splice were seen to fail on bad input: with the last
net left out of the wires file, ``eco splice: 16 wires carried for 17
touched nets``; with it left out of the touched list as well, ``eco
splice: nets without a wire: u_lookup/_0266_``.

The report and views sessions on E8 print no STA-1648 (E7: 1,001 in
each), and the views' timing is release 1.0's again:

.. code-block:: text

   release 1.0  fast: register clock latency 148.8 to 228.2 ps, mean 172.0 ps
   E7           fast: register clock latency 140.8 to 212.8 ps, mean 162.4 ps
   E8           fast: register clock latency 148.9 to 228.2 ps, mean 172.0 ps

Sign-off
--------

S41 is ``signoff run signoff/rsi_port_eco.toml -j 6 --record`` on E7 in
the working build (release 1.0's stages as P11c, ``make eco-port`` on top):
SIGNOFF PASS, 29 passed. Its ``[frozen]`` table keeps ports, netlist,
logic, clock tree, placement, pins, pin order and outline, with the
changed cone named under ``except`` (the 8 new cells, the 6 removed ones,
the three gates and twelve registers that load the queue field), and the
goals come from the cone query:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           note: netlist: frozen.except allows 26 changes
           note: logic: frozen.except allows 12 changes
           note: placement: frozen.except allows 6 changes
   figures: cells_added=8 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=20
   SIGNOFF PASS rsi_port-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``equiv`` proves the ECO's netlist against the synthesis of the changed RTL,
and ``rtl`` against the changed RTL itself. No register is added, moved or
renamed, so scan is not touched. ``make scan-chains-eco`` on E7 and T17m
(8 min) shifted every chain of both levels and compared the chains cell by
cell with release 1.0's:

.. code-block:: text

   SCAN SHIFT PASS: rsi_port, 4 chains
   SCAN SHIFT PASS: marten_rsi, 5 chains
   scan chains rsi_port: 5008 cells, as in release 1.0
   scan chains marten_rsi: 42989 cells, as in release 1.0

The four-state check on the changed copy of the RTL (``make xcheck-eco``)
passed too: 2,710 clk and 304 pclk cycles, no unknown during
initialisation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S28)
     - Release 1.1 ECO (S41)
   * - Placed cells
     - 31,395
     - 31,397
   * - Cell area (um2)
     - 4,606.14
     - 4,606.27
   * - Setup slack at SS (ps)
     - +32.3
     - +32.3
   * - Hold slack at FF (ps)
     - +5.1
     - +5.2
   * - Power, workload at TT (mW, estimate)
     - 19.436
     - 19.438
   * - Static IR drop (estimate)
     - 0.451%
     - 0.452%
   * - Wire length (um)
     - 241,537
     - 241,602
   * - Cells added, removed, moved; nets routed again
     - not applicable
     - 8, 6, 0; 20

The slacks, power and IR drop rest on the fakeram models and are
estimates. The ECO's own paths (``best_hit``, ``info_error`` and
``best_queue`` to the twelve descriptor registers) are not among the
partition's worst.

The top
-------

The top's own layout is release 1.0's. ``make eco-top`` merges the ECO'd
partition's GDS into the top's GDS (streamed from release 1.0's DEF) and
writes the top's views with the partition's new views. A byte copy of
release 1.0's top database does not serve the ``[frozen]`` check, which
refuses a start that is the final layout itself (``error run:
frozen.start is the final layout itself``, in a trial run on the copy).
Until E8, ``flow/eco/top_eco.tcl`` therefore read release 1.0's top DEF
again against the ECO'd partition's abstract; S43 ran on that database.
Read from DEF, the top's database lost its module hierarchy just as E7's
partition did, and its views sessions printed 1,001 STA-1648 each, with
hold at -51.2 ps at FF in the view session where release 1.0's views had
+6.2 ps. From E8 the script reads release 1.0's top database itself, with
its 60 module instances, reads the ECO'd partition's abstract as a library
of its own (``rsi_port_eco``, the file copied under ``build/eco``) and
moves the eight partition instances onto it (``swapMaster``; each must
keep its place and orientation). The abstract is byte for byte release
1.0's, so nothing in the layout changes, but the database now refers to
the partition's new abstract and is no longer a byte copy. The views
sessions on it print no STA-1648, and the three views' timing equals
release 1.0's:

.. code-block:: text

   release 1.0  fast: setup wns 69.3 ps, tns 0.0 ps; hold wns 6.2 ps, tns 0.0 ps
   E8 top       fast: setup wns 69.3 ps, tns 0.0 ps; hold wns 6.2 ps, tns 0.0 ps
   release 1.0  fast: register clock latency 118.9 to 327.6 ps, mean 307.3 ps
   E8 top       fast: register clock latency 118.9 to 327.6 ps, mean 307.3 ps

S43 ran the groups that depend on that database or on S41 on the DEF-read
top database: ``frozen`` passed all 9 items with nothing added, removed,
moved or routed again (ports, netlist, logic, clock tree, placement, base
layers, pins, pin order and outline kept), ``power`` counted each
partition at S41's 19.44 mW (159.28 mW in all), ``ir`` gave 1.42% on VDD
and 1.23% on VSS (release 1.0: 1.424% and 1.228%), and ``levels`` found
S41's SIGNOFF PASS. S42, the whole run on the copy of release 1.0's
database, was started beside S41, so its ``power``, ``ir`` and ``levels``
found no S41 report yet, and its ``frozen`` met the copy; its other groups
judge the same top layout with the ECO'd partition's views.

S42 failed ``slack`` besides the groups above: hold at FF by 18.4 ps
(``u_reset/port_rst_n[2]`` to ``u_port2/rst_n``, 7 endpoints) and at SS by
5.9 ps (``u_port4/desc_data[79]`` to ``u_merger/u_skid4/tail_data[79]``,
4 endpoints), with setup +10.5 ps where release 1.0 had +4.1 ps. The
partition's views moved although its layout did not near those pins:

.. code-block:: text

   release 1.0  fast: register clock latency 148.8 to 228.2 ps, mean 172.0 ps
   E7           fast: register clock latency 140.8 to 212.8 ps, mean 162.4 ps
   E7 views_fast.log: 1001 of [WARNING STA-1648] ... rsi_port_fast.spef
                      line 161570, instance u_counters/_2333_:B not found.

The SPEF of both databases differs only on the touched nets and their
neighbours (45 nets), but the views session could not annotate a
thousand pins of E7's. E7's final database is the routing session's,
which was read from DEF and so has lost the module hierarchy of release
1.0's database: its instance names hold the hierarchy in the name, and
the timing engine, which splits the SPEF's names at the divider, does not
find them. Sign-off's own checks extract and time the layout flat and
were not affected (S41 passed), but the partition's timing views were
written with clock pins unannotated, and the top was timed on them. The
cure is to keep release 1.0's database, with its hierarchy, as the ECO's
and to carry only the touched nets' new wires over from the routing
session, which E8 does (above); E7's views were not fit to hand off.

Sign-off on E8 (S44 to S46)
---------------------------

S44 and S45 are the two runs of ``make -j2 signoff-eco-top`` in the
working build on E8 (the top's run started by hand after S44, once the
top's database was rebuilt as above):

.. code-block:: text

   S44  signoff run signoff/rsi_port_eco.toml -j 6 --record     27 min
        PASS  frozen       9 of 9 items passed
        figures: cells_added=8 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=20
        SIGNOFF PASS rsi_port-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   S45  signoff run signoff/marten_rsi_eco.toml -j 12 --record  61 min (drc 60 min)
        PASS  frozen       9 of 9 items passed
        figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0
        PASS  power        4 of 4 items passed   (each rsi_port counts with the 19.44 mW of its own run)
        PASS  levels       1 of 1 items passed
        SIGNOFF PASS marten_rsi-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

S44's figures equal S41's. S45, against release 1.0's S33: setup +4.0 ps
(+4.1), hold +6.2 ps at FF (+6.2), 159.28 mW (159.27), IR drop 1.424%
(1.424%), cell area 2,898.68 um2, wire length 361,815 um (both as
release 1.0's top, whose layout this is). Every goal of both
configurations holds (7 of 7 at the top). S46 ran the partition's
configuration with the release bars beside S45 (``--release --out
build/release_trial/rsi_port-eco``): SIGNOFF PASS, 30 passed, its record
check 16 of 16 within 2% of ``runs/signoff.csv``. This was the working
build, not the clean clone that a release needs.

Own checks on E8
----------------

``runs/eco_checks.rst`` ("On the ECO's own runs") has each result: scan
shift and chains as release 1.0's, the four-state check, the targets and
flat timing (worst flat setup +5.3 ps on ``scan_out[0]``, 1.7 ps under
release 1.0's, from the port budgets' reference register), flat IR
(0.603% and 1.082%), and the hand-off set with its manifest written from
E8, S44 and S45.

Release 1.1
-----------

Release 1.1 is commit ``4792971`` (tag ``release-1.1``): the ECO of E8
and its configurations, with ``make xcheck`` handing the flow's
``FLOW_HOME`` to the four-state check (a timing trial of the chain in a
clean clone of ``e30f44f`` had stopped on it under an empty environment).
The release run was made in a clean clone of that commit inside the
project's folder, with an empty build folder under ``/var/cache``, under
an empty environment (``env -i`` with ``PATH`` and an empty ``HOME``):

.. code-block:: text

   make -j2 signoff SIGNOFF_FLAGS=--release     14:57 to 19:38 (4 h 41 min), exit 0

   release 1.0 partition  synth 14:59, place 15:05, tree 15:10, global route 15:23,
                          detailed route 16:44, final 16:48, views 16:53
   release 1.0 top        synth 15:09, place 15:14, tree 17:10, global route 17:19,
                          detailed route 17:57, final 18:03, views 18:07
   ECO partition          cone 15:05, placed 16:49, wires 16:53, final and views 17:01
   S47  signoff run signoff/rsi_port_eco.toml -j 6 --release     17:01 to 17:29
        PASS  lock         1 of 1 items passed
        PASS  frozen       9 of 9 items passed
        figures: cells_added=8 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=20
        PASS  goals        1 of 1 items passed
        PASS  record       16 of 16 items passed
        SIGNOFF PASS rsi_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   ECO top                18:07 to 18:12
   S48  signoff run signoff/marten_rsi_eco.toml -j 12 --release  18:12 to 19:01
        PASS  lock         1 of 1 items passed
        PASS  frozen       9 of 9 items passed
        figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0
        PASS  power        4 of 4 items passed
        PASS  ir           2 of 2 items passed   (1.424%)
        PASS  drc          3 of 3 items passed, 2977 s
        PASS  levels       1 of 1 items passed
        PASS  goals        7 of 7 items passed
        PASS  record       17 of 17 items passed
        figures: ... power_mw=159.28 ... setup_slack_ns=0.004043 hold_slack_ns=0.006189 ...
        SIGNOFF PASS marten_rsi-eco: 31 passed; not applicable: antenna, rebuilt, faults
   own checks             scan chains and four-state check 18:12 to 18:15, the rest 19:01 to 19:38, three jobs at a time

.. code-block:: text

   SCAN SHIFT PASS: rsi_port, 4 chains
   SCAN SHIFT PASS: marten_rsi, 5 chains
   scan chains rsi_port: 5008 cells, as in release 1.0
   scan chains marten_rsi: 42989 cells, as in release 1.0
   XCHECK PASS: 2710 clk and 304 pclk cycles checked, 0 unknowns during initialisation, ...
   check_targets: PASS
   clock_report and flat_timing, slow and fast, func and shift: PASS (8 sessions)
     worst flat setup 5.3 ps, worst flat hold 5.4 ps
   flat ir VDD: 0.603 %, VSS: 1.082 %; flat ir: PASS at 124.118 mW
   handoff budgets check: PASS
   handoff pins check: PASS
   handoff manifest: 88 files from build/handoff_eco; handoff manifest check: PASS
   rsi_port-eco: SIGNOFF PASS rsi_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   marten_rsi-eco: SIGNOFF PASS marten_rsi-eco: 31 passed; not applicable: antenna, rebuilt, faults

Every figure of S47 and S48 equals that of S44 and S45 in the working
build, and every own check gave the figures of "Own checks on E8". The
hand-off set matched ``handoff/release-1.1/manifest.csv`` in all 88
files (GDS dates and SPEF date lines aside, as the manifest states).

The rebuilt release 1.0 partition has the same final netlist and the
same three Liberty views (by content) as the working build's P11c. The
ECO found the same cone and made the same edits (``edits.tcl`` the same
file, the placed DEF the same file) and its final netlist and three
Liberty views are the same files as E8's. Its list of touched nets came
out in another order (``eco.txt``, ``touched.txt`` and ``wires.txt``
hold the same lines sorted): the list is sorted on the database's object
handles, which change from session to session. Nothing reads that order;
it is listed in the README's Open items. The SPEF differs from E8's in
its date line only.

Open
----

- The router's blindness to corner spacing against special shapes is met
  by the obstructions only within 3 um of the touched nets' cells; a
  touched net routed farther out than that would not be held to it, and
  sign-off's routing and drc checks are what would show it.
- The ECO's top database holds release 1.0's partition abstract as an
  unused library beside the ECO'd one; a tool that looks a master up by
  name alone may take the unused one (the flat IR check did, until it
  was changed).
