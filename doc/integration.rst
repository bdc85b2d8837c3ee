Marten-RSI integration notes
============================

Marten-RSI is delivered as one hardened block, ``marten_rsi``, a strip
that contains eight placements of the hardened partition ``rsi_port``. It
sits between the MAC/PCS row on its south edge and the host queue engine
on its north edge. Every figure below names the run it comes from: T18e is
the top's final database, P12 the partition's, S51 the top's latest whole
``signoff`` run and S49 the partition's, both SIGNOFF PASS. Figures that rest on the fakeram
SRAM models are marked as estimates. The ports and registers are specified
in the interface manual, and the floorplan, clocking and budgets are
derived in the design manual.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As built (T18e)
   * - Die
     - 1,113.696 x 179.28 um, origin at the south-west corner
   * - Core
     - 0.432 to 1,113.264 um by 2.160 to 177.120 um
   * - Partitions ``u_port0`` to ``u_port7``
     - 125.712 x 162.00 um each, all R0, at x = 12.000 + 137.712 *k* um
       and y = 4.32 um, west to east
   * - Channels and ends
     - 12.00 um between neighbours and at each end
   * - Bands
     - 12.96 um along the north edge (the merger, bridge, clock trunk and
       top registers), 4.32 um along the south edge
   * - Routing
     - Signals on M2 to M7 (the partitions use M1 to M5 inside), supplies
       on M8 and M9

The first outline, 1,006.56 x 172.06 um, was replaced once the
partition's area was measured (design manual, "Partition outline"). The
partition's width follows its synthesised cell area, so a new layout of
the partition moves the strip's width and every pin east of ``u_port0``'s
west edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Port
     - Description
     - Minimum reset length
   * - ``clk``
     - 892.86 MHz core clock from the chip's clock unit, at the centre of
       the north edge. 100 MHz in scan shift.
     -
   * - ``pclk``
     - 100 MHz APB clock, asynchronous to ``clk``
     -
   * - ``rst_n``
     - Core reset, active low, asynchronous at the pin. ``clk`` and
       ``pclk`` must run while it is low.
     - 64 ``clk`` cycles and 6 ``pclk`` cycles, whichever is longer
   * - ``presetn``
     - APB reset, active low, asynchronous at the pin. ``pclk`` must run
       while it is low.
     - 4 ``pclk`` cycles

Both resets pass two-flop synchronisers, and every control flop inside
has a synchronous reset, so a reset needs running clocks and takes effect
a few cycles after the pin falls. Data registers that are reloaded in
every cycle or read only under a valid flag have none. After ``rst_n``
rises, each partition initialises its tables
and counters for 256 cycles. Frames that start during that time are
ignored, and partition register accesses wait for it.
``STATUS.INIT_DONE`` shows the end. Either reset may be applied alone, and
the outcome for a transfer in flight is given in the interface manual.

The clock tree inside the block is built and balanced against the
``clk`` pin, and the chip's tree only has to deliver ``clk`` to that pin.
Measured flat on T18e with P12's parasitics, at the slow corner unless
FF is named:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - Insertion delay, ``clk`` pin to registers
     - 600 ps
     - 529.5 ps in ``func``, 511.1 ps in ``shift``
   * - Skew over all registers
     - 100 ps
     - 69.0 ps in ``func`` (68.3 ps at FF), 48.7 ps in ``shift``
   * - Spread of the eight partition taps
     - 15 ps
     - 5.5 ps, 3.5 ps at FF

Pins
----

Signal pins are 0.024 x 0.048 um shapes on the die edge, on M5 along the
north and south edges and on M4 along the west and east edges. The exact
position of every pin is listed in the pin-order table of the hand-off
set. The groups and their order, from T18e:

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Edge
     - Neighbour
     - Pins, west to east or south to north
   * - North
     - Host queue engine, clock unit
     - APB group at a 0.576 um pitch from x = 428.0 um: ``pclk``,
       ``presetn``, ``apb_*`` by name and bit, ``scan_apb_in``,
       ``scan_apb_out``. Lane 0 from x = 479.2 to 553.5 um:
       ``lane0_valid``, ``lane0_ready``, ``lane0_data[0]`` to ``[127]``.
       ``rst_n``, ``clk`` and ``scan_en`` at x = 555.9, 556.9 and
       557.9 um. Lane 1 from x = 560.1 to 634.4 um in the same order as
       lane 0.
   * - South
     - MAC/PCS row
     - ``mac<k>_valid``, ``_sop``, ``_eop``, ``_bytes[0]`` to ``[4]``,
       ``_error``, ``_data[0]`` to ``[127]``, each directly below the
       matching pin of partition *k*. Port 0 spans x = 30.5 to 119.2 um,
       and port *k* lies 137.712 *k* um further east.
   * - West
     - NIC time counter
     - ``time_in[0]`` to ``[63]`` from y = 107.7 to 120.3 um, then
       ``scan_in[0]`` to ``[3]`` from y = 120.4 to 121.1 um
   * - East
     -
     - ``scan_out[0]`` to ``[3]`` at the heights of ``scan_in``

The west and east pins stand at the heights of the partitions' own chain
pins, so the time bus and the scan chains cross every channel straight.

Boundary timing
---------------

The budgets count from the mean clock arrival at the block's registers,
and every port has a minimum of 0. The block was timed with a
``BUFx4_ASAP7_75t_R`` driving every input and a load of 10 fF on every
port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
   * - ``mac*``, ``lane*_ready``
     - in
     - 560 ps
   * - ``time_in``
     - in
     - 500 ps
   * - ``lane*_valid``, ``lane*_data``
     - out
     - 450 ps
   * - ``apb_*``
     - in and out
     - 5 ns of ``pclk``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 560 ps in, 320 ps out, of ``clk``
   * - ``scan_apb_in``, ``scan_apb_out``
     - in, out
     - 5 ns in, 3 ns out, of ``pclk``
   * - ``rst_n``, ``presetn``
     - in
     - one core period to the synchroniser, no hold check

MAC ports
---------

Each port delivers 128-bit beats with valid, start, end, byte count and
error, with no backpressure. The MAC must keep at least 6 cycles between
two start beats and may leave idle cycles inside a frame. Frames shorter
than 64 bytes are dropped and counted.

Time bus
--------

The NIC's time counter enters as ``time_in[63:0]`` on the west edge. Each
partition registers the time twice and adds twice its ``TIME_STEP``
register (reset value 1). Software must write ``TIME_STEP`` in every
partition with the counter's increment per cycle, so that every partition
shows the time at the top's pin in the same cycle. At the reset value
the partitions agree only for a counter that advances by 1 a cycle. A
descriptor's timestamp is the local time in the cycle of the frame's
start beat.

Descriptor lanes
----------------

Lane 0 carries ports 0 to 3 and lane 1 ports 4 to 7, and
``lane<j>_data[127:126]`` gives the port within the lane. The descriptors
of one port keep the order of their frames' last beats, and the order
between ports is the round-robin arbiter's. While the lane is ready, a
descriptor is on its lane at most 9 cycles after the frame's last beat at
the MAC pins. While it is not ready, descriptors wait in the merger and
the partitions, and a partition whose FIFO is full drops frames and counts
them in ``FIFO_DROPS``. A lane must take one descriptor every 1.5 cycles
on average to carry four ports at full rate.

APB
---

.. list-table::
   :header-rows: 1

   * - ``apb_addr[15:12]``
     - Target
   * - 0 to 7
     - Partition of port 0 to 7, through the four-phase handshake into
       ``clk`` and the register chain
   * - 8
     - Top registers, in the ``pclk`` domain, which answer while the core
       is in reset
   * - 9 to 15
     - PSLVERR at once, with no effect

``apb_addr[11:2]`` is the register's word address and ``apb_addr[1:0]`` is
ignored. One partition access is in flight at a time.

Supplies and bumps
------------------

The block's supply pins are vertical M9 straps, 2 um wide, over the full
height of the core. They stand in columns of five straps 3 um apart (1 um
spacing), one column under each column of bumps, and each strap joins the
M8 grid below it with V8 arrays at every crossing. M8 carries horizontal
straps 0.62 um wide at a 2.4 um pitch over the whole strip, with via
stacks down to each partition's M5 straps and to the top's own rows. The
pins of T18e (``flow/marten_rsi/pdn.tcl`` and
``flow/marten_rsi/bump_straps.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Rail
     - M9 strap columns
     - Bumps assumed by the block
   * - VDD
     - 22 columns, centred at x = 37.932 + 50 *k* um (*k* = 0 to 21), five
       straps each, 110 pins
     - 66 pads, at the column centres and y = 39.64, 89.64 and 139.64 um
   * - VSS
     - 22 columns, centred at x = 12.932 + 50 *k* um (*k* = 0 to 21), five
       straps each, 110 pins
     - 88 pads, at the column centres and y = 14.64, 64.64, 114.64 and
       164.64 um

The bumps are assumed to have 16 um pads, each rail on its own 50 um grid,
with the VDD grid offset from the VSS grid by 25 um in both directions and
its rows through the die's centre. A pad covers 14 um of its column's five
straps. The chip's bump plan must put a bump of the right rail on every
one of these columns at the heights given, or the static drop figures
below do not hold. The VSS grid's next column, at x = 1,112.932 um, would
lie 0.76 um from the east edge, beyond the end of the M8 straps, so the
grid has none there: the easternmost 50.8 um of the strip is fed on VSS
from the column at x = 1,062.932 um.

The static IR limit of 3% per rail is shared as 1% in the partition and
2% in the top. All figures are estimates, because their SRAM power comes
from the fakeram models or from the specification's assumed figures.

.. list-table::
   :header-rows: 1

   * - Analysis
     - VDD
     - VSS
   * - ``rsi_port`` alone (S49)
     - 0.39%
     - 0.42%
   * - ``marten_rsi`` alone, each partition's 19.34 mW drawn at one row
       across its centre (S51)
     - 1.42%
     - 1.29%
   * - Both grids flat, from the bumps, with the SRAMs at the
       specification's 1.5 and 2.5 mW, 123.25 mW in all (T18e and P12)
     - 0.50%
     - 1.12%

The power of the workload run is 158.4 mW (S51, estimate).

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 1.120 ns
     - 10 ns
   * - ``shift``
     - 1
     - 10 ns
     - 10 ns

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its
test enable, so gated clocks run during shift. The block has no test clock
of its own. The chip's test controller drives ``clk`` and ``pclk`` at the
pins in both modes. Capture is timed only as the ``func`` mode, and no
other test mode is constrained.

The four core chains each pass all eight partitions from west to east.
Inside a partition the chains hold 1,252, 1,252, 1,252 and 1,250 flops (P12), in bands from
south to north, walked by clock leaf. The top's own ``clk`` flops join
the chains in seven stretches, one between each pair of neighbouring
partitions, and each stretch takes the flops that lie between the two
partitions' centres at global placement. In T18e no stretch comes before
``u_port0`` or after ``u_port7``, so ``scan_in[k]`` enters ``u_port0``
and ``scan_out[k]`` leaves ``u_port7``. The ``pclk`` flops form a chain of
their own from west to east along the north band.

.. list-table::
   :header-rows: 1

   * - Chain
     - Partition flops
     - Top flops
     - Length
     - Lockup latches
     - Output
   * - ``scan_in[0]`` to ``scan_out[0]``
     - 8 x 1,252
     - 695
     - 10,711
     - 15
     - inverted
   * - ``scan_in[1]`` to ``scan_out[1]``
     - 8 x 1,252
     - 693
     - 10,709
     - 15
     - inverted
   * - ``scan_in[2]`` to ``scan_out[2]``
     - 8 x 1,252
     - 693
     - 10,709
     - 15
     - inverted
   * - ``scan_in[3]`` to ``scan_out[3]``
     - 8 x 1,250
     - 690
     - 10,690
     - 15
     - true
   * - ``scan_apb_in`` to ``scan_apb_out``
     - none
     - 125
     - 125
     - 1
     - inverted

The lengths and polarities are those that ``make scan-shift`` measured on
the netlists of T18e and P12 while it shifted a pattern through every
chain (all five pass). The chain contents follow from the stitching
scripts (``flow/rsi_port/scan_stitch.tcl`` and ``scan_order.tcl``,
``flow/marten_rsi/scan_stitch.tcl``) and change with every layout run.
Loading the longest chain takes 10,711 shift cycles, 107.1 us at 100 MHz.

Each chain leaves every partition and every top stretch through a lockup
latch (a ``DLL`` cell) on the clock of the stretch's last flop,
transparent while that clock is low. The next flop therefore sees the
data change after the falling edge, which gives half a shift cycle of hold
margin against the skew between neighbours. Flat timing in ``shift`` mode
(T18e with P12): setup +920.2 ps and hold +38.8 ps at SS, hold +12.9 ps at
FF.

The SRAMs are not in the chains and have neither a bypass nor a built-in
self-test, so scan does not test them or the logic between their pins and
the nearest flops. Their enables follow the shifting flops, so their
content is lost in shift. ``rst_n`` must be applied after test, which also
runs the initialiser.

SRAM views
----------

The partition uses the kit's abstract SRAM models: two
``fakeram_256x128`` (16.72 x 84 um, the ways) and four ``fakeram_256x64``
(16.72 x 42 um, the counter banks), 48 macros in all. Their pins are on M4
along one long edge. The chip's own SRAM views must replace every part of
them, and every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - What the fakeram model gives
     - Consequence
   * - Timing
     - One typical view (0.7 V, 25 C), derated by 10% early and late at
       every corner. Clock to output 218 ps and 50 ps of setup and hold on
       every input, independent of slew and load. Minimum period 157 ps.
     - Every slack on an SRAM path is an estimate, and the partition must
       be timed again at SS and FF with the real views
   * - Clock-pin hold
     - The partition clocks its SRAMs ahead of its registers, so that the
       50 ps input hold (55 ps derated) is met by the clock: SRAM clock
       pins at 260.8 to 280.3 ps against a register mean of 361.4 ps at SS
       (P12, clock tree stage)
     - A real SRAM with a larger hold, or with a shorter clock to output
       into the read registers, can fail hold, and the early branch then
       has to be set again
   * - Power
     - A fixed energy per clock edge and a fixed leakage. Each SRAM
       counts 2.53 mW of model power in the partition's 19.34 mW (S49),
       and ``signoff`` adds 0.1 mW to each way, so that every macro counts
       at least the specification's 1.5 mW (bank) or 2.5 mW (way)
     - Every power and IR drop figure is an estimate
   * - Layout
     - No GDS. The SRAM cells are empty in the block's GDS, which is how
       DRC and LVS read them (S49, S51)
     - The chip's SRAM layout must be merged in, and DRC and LVS run
       again with it

Hand-off views
--------------

``make views`` builds the views of both levels from a clean checkout,
through the whole flow, into ``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - ``rsi_port`` and ``marten_rsi``, merged with the kit's cells, with
       empty SRAM cells
   * - LEF
     - Abstract of each level, with pins and obstructions
   * - Liberty
     - Timing model of each level for SS, TT and FF, each written in a
       session with one corner. The arcs count from the block's clock pin.
   * - Netlist
     - Final Verilog netlist of each level, with scan stitched
   * - SPEF
     - Parasitics extracted from the final layout of each level, one file
       a corner. The kit has one set of extraction rules, so the three
       files carry the same parasitics.
   * - SDC
     - The constraints as the flow read them when it wrote the views

The pin-order table of the hand-off set gives every pin's edge, layer and
position. The sign-off constraints are ``constraints/marten_rsi.sdc`` and
``constraints/rsi_port.sdc``, read with ``SDC_MODE`` set to ``func`` or
``shift``. They take their figures from the limits files in ``signoff/``
and use helper procedures of the installed ``signoff`` command, so they
need the repository and that command. The H-tree script is
``flow/marten_rsi/clock.tcl``, and the partition's port budgets are in the
design manual. Flat timing reads both levels' netlists and each
instance's SPEF.

Known limitations
-----------------

- Setup margin is thin at ``scan_out[1]``: +6.4 ps at SS in S51 (+5.6 ps
  flat), because its output budget counts from the top's mean register
  arrival while the path is launched inside ``u_port7``.
- Hold margin is thin on a shift hop among the top's own flops: +4.3 ps
  at FF in S51 and flat, from ``u_chain_ends/centre_request_fields[6]``
  to the scan input of ``u_merger/u_skid1/head_data[121]``.
- The views were written with ``scan_en`` left free, as the flow times
  it, and not in either sign-off mode. The top's Liberty views therefore
  carry setup and hold arcs on ``scan_en`` (at SS, 497 to 522 ps of setup
  and 313 to 332 ps of hold against ``clk``), and the slow view's own
  report has its worst setup, +24.9 ps, on ``scan_en`` into the bridge's
  ``held_target[1]``. Neither sign-off
  mode times these paths, because ``scan_en`` is a constant in ``func``
  and the cycle is 10 ns in ``shift``. Chip timing should hold
  ``scan_en`` constant in functional mode.
- DRC passes with no violation beyond the kit's stock classes, and
  269,817 stock markers in 18 rules remain in the 404 windows that the deck ran on (S51).
- The SRAMs are untested by scan (see "Scan and test modes").

Estimates
---------

These figures rest on the abstract SRAM models or on assumptions, and are
estimates:

- SRAM timing, with a typical-only view derated by 10% at every corner,
  and every slack that includes an SRAM path
- The hold at the SRAM inputs, which the partition meets by clocking its
  SRAMs early
- Macro power of 1.5 mW per 256x64 and 2.5 mW per 256x128, 11 mW per
  partition and 88 mW for the 48 macros
- Every power and IR drop figure, which includes the macro power
- The bump plan, which is an assumption of the block and not the chip's
- The stash's insertion failure probabilities, which assume uniform
  hashes
