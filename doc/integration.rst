Marten-RSI integration notes
============================

Marten-RSI is delivered as one hardened block, ``marten_rsi``, a strip of
about 1,007 x 172 um that contains eight placements of the hardened
partition ``rsi_port``. It sits between the MAC/PCS row on its south edge
and the host queue engine on its north edge. The port and register
details are in the interface manual, and the floorplan, clocking and
budgets are derived in the design manual.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Port
     - Description
     - Minimum reset length
   * - ``clk``
     - 892.86 MHz core clock from the chip's clock unit, entering at the
       centre of the north edge. 100 MHz in scan shift.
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

The insertion delay from the ``clk`` pin to the registers is at most
600 ps (550 ps by design), and the skew at most 100 ps. After ``rst_n``
rises, each partition initialises its tables and counters for 256
cycles. Frames that start during that time are ignored, and partition
register accesses wait for it. ``STATUS.INIT_DONE`` shows the end. Either
reset may be applied alone, and the outcome for a transfer in flight is
given in the interface manual.

MAC ports
---------

Each port delivers 128-bit beats with valid, start, end, byte count and
error, with no backpressure. The MAC must keep at least 6 cycles between
two start beats and may leave idle cycles inside a frame. Frames shorter
than 64 bytes are dropped and counted. The ports of MAC *k* enter on the
south edge directly below partition *k*, in order from west to east. The
input budget is 560 ps from the mean clock arrival, with a minimum of 0.

Time bus
--------

The NIC's time counter enters as ``time_in[63:0]`` on the west edge, with
an input budget of 500 ps. Each partition registers the time twice and adds
twice its ``TIME_STEP`` register (reset value 1). Software must write ``TIME_STEP`` in
every partition with the counter's increment per cycle, so that every
partition shows the time at the top's pin in the same cycle. A
descriptor's timestamp is the local time in the cycle of the frame's start
beat.

Descriptor lanes
----------------

Two 128-bit valid/ready lanes leave at the centre of the north edge. Lane
0 carries ports 0 to 3 and lane 1 ports 4 to 7, and
``lane<j>_data[127:126]`` gives the port within the lane. The descriptors
of one port keep the order of their frames' last beats, and the order
between ports is the round-robin arbiter's. While the lane is ready, a
descriptor is on its lane at most 9 cycles after the frame's last beat at
the MAC pins. While it is not ready, descriptors wait in the merger and
the partitions, and a partition whose FIFO is full drops frames and counts
them in ``FIFO_DROPS``. A lane must take one descriptor every 1.5 cycles
on average to carry four ports at full rate. The output budget is 450 ps,
and ``lane<j>_ready`` has an input budget of 560 ps.

APB
---

The APB slave runs on ``pclk`` with input and output budgets of 5 ns.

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

Pins and neighbours
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Edge
     - Neighbour
     - Pins
   * - North
     - Host queue engine, clock unit
     - ``lane*`` and ``clk`` at the centre, ``apb_*``, ``pclk``,
       ``rst_n``, ``presetn``, ``scan_en``, ``scan_apb_in``,
       ``scan_apb_out``
   * - South
     - MAC/PCS row
     - ``mac<k>_*`` below partition *k*
   * - West
     - NIC time counter
     - ``time_in``, ``scan_in[3:0]``
   * - East
     -
     - ``scan_out[3:0]``

The block routes signals up to M7 and carries its supplies on M8 and M9.
The supply model assumes bumps with 16 um pads, VDD and VSS each on a
50 um grid and the two grids offset by 25 um, and the static drop inside
the block is at most 3% per rail on that model. The M9 straps are the
block's supply pins. Each bump column has five straps of its rail, 2 um
wide and 3 um apart, centred on the column, so a pad lands on all five.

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
     - ``rsi_port`` and ``marten_rsi``, merged with the kit's cells. The
       kit ships no layout for the fakeram SRAMs, which the chip's own SRAM
       views must replace
   * - LEF
     - Abstract of each level, with pins and obstructions
   * - Liberty
     - Timing model of each level for SS, TT and FF, each written in a
       session with one corner
   * - Netlist
     - Final Verilog netlist of each level, with scan stitched
   * - SPEF
     - Parasitics extracted from the final layout of each level
   * - SDC
     - ``constraints/`` for the modes ``func`` and ``shift``

The H-tree script, the pin order of both levels and the partition's port
budgets are in the repository (``flow/`` and the design manual). Flat
timing reads both levels' netlists and each instance's SPEF.

Estimates
---------

These figures rest on the abstract SRAM models (``fakeram_256x128`` and
``fakeram_256x64``) or on planning figures, and are estimates:

- SRAM timing, with a typical-only view derated by 10% at every corner
- Macro power of 1.5 mW per 256x64 and 2.5 mW per 256x128, 11 mW per
  partition and 88 mW for the 48 macros
- Every power and IR drop figure, which includes the macro power
- The partition and strip outlines, until they are corrected from the
  measured areas of the first full pass
- The stash's insertion failure probabilities, which assume uniform
  hashes
