Marten-RSI design
=================

Marten-RSI identifies the stream of every frame received on the eight
100GbE ports of a time-sensitive end-station NIC and steers it to a host
queue. Each port has its own hardened partition, ``rsi_port``, which
parses the frame, looks its stream keys up in a two-way cuckoo table,
counts the stream's frames and octets and emits a 128-bit descriptor. The
top, ``marten_rsi``, places the partition eight times in one row, bridges
APB into the core clock, chains configuration and time through the
partitions and merges the eight descriptor streams onto two lanes to the
host queue engine. The block is built in ASAP7 with the kit's RVT, LVT and
SLVT cells and its ``fakeram_256x128`` and ``fakeram_256x64`` SRAM models.
What is seen at the ports and registers is specified in the interface
manual, and this document gives the design behind it.

Every figure that rests on the fakeram models (SRAM timing, SRAM power,
and the areas and drops derived from them) is an estimate, and is marked
as one where it appears.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Value
   * - Core clock ``clk``
     - 892.86 MHz (1.120 ns), six times the 100GbE minimum-frame rate
   * - APB clock ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - Scan shift
     - 100 MHz on both clocks
   * - Frame rate per port
     - one 64-byte frame every 6 cycles (148.8 Mframes/s), also for
       back-to-back frames of one stream
   * - Latency
     - at most 9 cycles from a frame's last beat at the top's MAC pins to
       its descriptor on a lane, against a limit of 10
   * - Partition
     - about 25,000 cells, 2 x 256x128 and 4 x 256x64 SRAMs
   * - Top
     - 17,988 cells of its own at synthesis (planned at about 14,000), 8
       partitions, 48 SRAMs in all
   * - ``STASH_ENTRIES``
     - 2 (legal 2 to 8), chosen after the first synthesis
   * - Slow corner
     - SS, 0.63 V, 100 C, 5% OCV. Hold is also checked at FF.

Function and pipeline
---------------------

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``rsi_parser``
     - Registers the beats and extracts DMAC, SMAC, up to two VLAN tags,
       EtherType and, for unfragmented IPv4 with UDP, the addresses, DSCP
       and ports
   * - ``rsi_keys``
     - Forms the null, source and IP keys
   * - ``rsi_dest_table``
     - ``DEST_ENTRIES`` (8) DMAC and VID pairs written by the host, each
       giving a 12-bit tag that stands for the destination in the IP key
   * - ``rsi_lookup``
     - Hashes each key with h0 and h1, probes both ways and the stash,
       and resolves the frame's result
   * - ``rsi_stash``
     - ``STASH_ENTRIES`` full entries in flops, compared on every probe
   * - ``rsi_counters``
     - Frame and octet counts per stream in four 256x64 banks,
       read-modify-write with bypass and SEC-DED
   * - ``rsi_descriptor``
     - Assembles the descriptor and holds it in a 4-entry FIFO
   * - ``rsi_regs``
     - Configuration, status, table and counter access for the host
   * - ``rsi_init``
     - Writes every way entry empty and every counter word zero for 256
       cycles after reset
   * - ``rsi_cfg_hop``, ``rsi_time_hop``
     - One registered hop of the register chain; two registers of the time
       bus (the input registered at the pins, then the add of two steps)

Top units
~~~~~~~~~

The top's own logic was planned at about 14,000 cells and measured
17,988 cells at synthesis. The table gives each unit with its submodules
from the statistics of the top's synthesis in run T17c, which keeps every
module (``SYNTH_HIERARCHICAL``, no minimum size). ``make unit-cells``
(``scripts/unit_cells.mk``) repeats that synthesis with the flow's own
script and settings in a work folder of its own, and its report is
identical. The units sum to 17,988 cells, the figure that ``signoff``
counts over the whole synthesised netlist (``synth_cells`` in S51), so the
table accounts for every cell of that count.
Area is the cells' area at synthesis, before placement adds buffers, the
clock tree and hold buffers (2,904.6 um\ :sup:`2` of cells in S51).

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - Unit (instances)
     - Function
     - Cells
     - Registers
     - Area (um\ :sup:`2`)
   * - ``rsi_apb_bridge``
     - APB slave on ``pclk`` (``rsi_apb_side``, 353 cells) and the
       four-phase handshake into ``clk`` (``rsi_core_side``, 88 cells)
     - 443
     - 125
     - 63.85
   * - ``rsi_chain_ends``
     - Launch and return of the register chain
     - 334
     - 162
     - 56.13
   * - ``rsi_merger_skid`` (8)
     - 2-entry skid buffer of each port, 1,530 cells each, of which 1,008
       select the next head (``rsi_merger_head_next``)
     - 12,240
     - 2,040
     - 1,443.92
   * - ``rsi_merger_lane`` (2)
     - Round-robin arbiter and the two-entry output stage of each lane,
       2,393 cells each, of which 1,552 select the granted head and the
       next lane entry (``rsi_merger_grant_data``)
     - 4,786
     - 520
     - 534.12
   * - ``rsi_reset``
     - Reset synchronisers and the reset register above each partition
     - 39
     - 16
     - 6.22
   * - ``rsi_top_regs``
     - Top registers
     - 143
     - 33
     - 19.92
   * - ``marten_rsi``
     - Tie and buffer cells of the top module itself
     - 3
     - 0
     - 0.19
   * - Total
     -
     - 17,988
     - 2,896
     - 2,124.32

``rsi_merger`` itself holds no cells beyond its skid buffers and lanes
(17,026 cells in all, 95% of the top). Its registers are the plan's: two
126-bit entries for each port and two 128-bit entries for each lane. The
estimate was passed by the selects in front of them, about 8 cells a bit
at a skid head and 12 at a lane register. A skid head chooses among the
tail, the input and itself for both outcomes of a take, and a lane
register picks one of four heads and then the spare or itself for both
levels of ``lane_ready``. Both selects are computed ahead of the late
signal, which then makes only the final 2-to-1 choice at the register.
They came with the RTL changes after runs T6, T7 and S17 (run records of
T6, T7 and T16). The kit's flop has an inverted output only
(``DFFHQNx1``), and the mapper buffers for the 1.12 ns cycle, so the
top's cells include 3,451 inverters and 1,401 buffers.

Frame schedule
~~~~~~~~~~~~~~

A frame arrives as 128-bit beats with no backpressure. The null and
source keys are complete with beat 0 and the IP key with beat 2, whatever
the tag count. Both ways are single-port SRAMs, so the three probes of a
frame take three different cycles. Each probe follows the beat that
completes its key. The null key is probed 2 cycles and the source key 3
cycles after beat 0 arrives, and the IP key 2 cycles after beat 2
arrives. The result is resolved 2 cycles after the last probe, and the
descriptor output register is loaded at the end of that cycle.

The schedule of a 64-byte frame of 4 beats with no idle cycles, start beat
in cycle *s*, is:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - MAC pins and lookup
     - Descriptor and merger
   * - *s*
     - Beat 0 (DMAC, SMAC, outer tag)
     -
   * - *s* + 1
     - Beat 1. Beat 0 registered, null and source keys complete
     -
   * - *s* + 2
     - Beat 2. Null probe (way 0 at h0, way 1 at h1, stash compare)
     -
   * - *s* + 3
     - Beat 3, the last. Source probe
     -
   * - *s* + 4
     - IP probe
     -
   * - *s* + 5
     - IP read data returns
     -
   * - *s* + 6
     - Resolve across keys and ways
     - Descriptor output register loaded
   * - *s* + 7
     -
     - Descriptor on ``desc_data``, taken into the skid buffer
   * - *s* + 8
     -
     - Arbitration, lane register loaded if granted at once
   * - *s* + 9
     -
     - Descriptor on the lane pins (6 cycles after the last beat)
   * - *s* + 12
     -
     - Latest lane arrival, after 3 grants of waiting (9 cycles after
       the last beat)

Idle cycles inside a frame delay the probes and the last beat alike. For
a frame whose beat 2 arrives in cycle *b* and whose last beat arrives in
cycle *e*, the last probe's result can be resolved in cycle *b* + 4. The resolve
falls in cycle *e* + 3 for every frame, because the descriptor needs the
length and error flag of the last beat, which pass the input register and
the end-of-frame register first. Beat 2 comes at least one cycle before
the last beat, so *b* + 4 is never later than the resolve, and a
descriptor that finds the FIFO empty is on the partition's pins 4 cycles
after the last beat.

The next frame's first probe always comes after this frame's last probe,
with at least one free cycle between them, because the next frame starts
after this frame's last beat. Probes therefore occupy a way for at most
three cycles in a row and three cycles per frame. Host table accesses take
the free cycles, and one waits at most 3 cycles.

Merger and the latency bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger has a 2-entry skid buffer for each port, so that a partition's
``desc_ready`` is a registered level, and two round-robin arbiters (lane 0
serves ports 0 to 3, lane 1 ports 4 to 7) that load a lane register. The
merger takes 2 cycles (skid register and lane register) when the port is
granted at once. A descriptor at the head of its skid buffer is granted
within 4 cycles, because at most the other three ports of its lane go
first.

Each lane's output stage holds two entries, the lane register and a spare
behind it, so that ``lane<j>_ready`` reaches only that stage. The arbiter
grants whenever the spare is empty, which is a register, and the spare
fills only while the lane register waits for ready; the lane register takes
the spare first once ready returns. With the lane ready the spare stays
empty, and the timing below is unchanged. The skid buffers, spread over
about 450 um of the north band, therefore see a registered ready: in run
T15 the ready input selected the next value of about 640 registers (four skid
heads of 126 bits and the lane register of 128) across that run
within the 560 ps after its budget and missed setup by 49.7 ps (S17).

A frame that gets a descriptor has at least 4 beats, and the next frame of
the port starts after its last beat, so the last beats of one port's
frames are at least 4 cycles apart. Suppose the port's previous descriptor
was granted by its own frame's last beat plus 8, and so by this frame's
last beat plus 4. This descriptor enters the skid buffer by its last beat
plus 5, is then at the head, and is granted by plus 8 and on its lane by
plus 9. By induction this holds for every descriptor, and no more than two
descriptors of one port wait at once, which is the depth of the skid
buffer. With the lanes ready the latency is 4 cycles in the partition, 2
in the merger and at most 3 of waiting, 9 cycles in all. The one cycle of
margin under the limit of 10 is spent if a register is ever added on the
descriptor path, for example on the run of about 450 um from partition 0
or 7 to the merger.

Counters
--------

Each partition counts frames and octets for 512 stream IDs. Banks 0 and 2
hold the frame and octet counts of even stream IDs and banks 1 and 3 those
of odd stream IDs, at word ``id[8:1]``. Each half (even or odd) has its
own pipeline, which carries the frame and octet words of one stream
together. Every word is a 56-bit count with 8 check bits of the Hsiao
(64,56) code that the interface manual defines.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - *t* - 1
     - Request (frame update, host read or host clear)
   * - *t*
     - SRAM read, only in even cycles
   * - *t* + 1
     - Read register captures the SRAM output
   * - *t* + 2
     - SEC-DED syndrome and correction
   * - *t* + 3
     - Bypass select and 56-bit add
   * - *t* + 4
     - SEC-DED encode
   * - *t* + 5
     - SRAM write, only in odd cycles

Reads issue only in even cycles and writes only in odd cycles, so the
single port of a bank never sees both in one cycle, and reads of one half
are at least 2 cycles apart. The SRAM's clock-to-output is 218 ps in the
abstract model (estimate), so its data is registered before the decoder.

An update must see every earlier update of its stream. A read at *t* sees
the writes of cycle *t* - 1 and before, so it misses the updates that read
at *t* - 2 (written at *t* + 3) and at *t* - 4 (written at *t* + 1). When
this update adds, at *t* + 3, the first stands in the write stage and the
second has already left the pipeline, 2 cycles after its write. Each half
therefore keeps its last two writes (stream ID, both sums and their ECC
state) for two cycles after the write. The positions between an update's
read and its add are the encode stage, the write stage and the writes of
1 and 2 cycles earlier. With reads in even cycles only, an earlier update
of the same half can stand only in the write stage or in the write of 2
cycles earlier, so the bypass selects between these two, the write stage
first as the younger. The stream-ID compares are made a cycle ahead, in
the correction stage, so that the loop through the add stage is only the
select and the 56-bit add, which closes in one cycle. Host reads and
clears enter the same pipeline, so the bypass orders them against
updates, as in the failing case of review finding 3 (a clear read at 10
and written at 15, and an update read at 14).

A word read with an uncorrectable error is poisoned. The pipeline writes
back the stored data with check bits equal to the correct code XOR
``0x03``, a syndrome of weight 2 that always decodes as uncorrectable, and
does not add to it. The poison state travels with the sum through the
encode, write and held stages, so an update that takes a poisoned sum from
the bypass leaves it poisoned as well. A host clear writes zero with a
valid code and so clears the poison, and ``COUNTER_STATUS`` shows the state
of both counts. Poisoning is the fix of review case 11. Without it, the
read-modify-write encoded the wrong sum with valid check bits, and the
count became a valid wrong count. A further bit error in a poisoned word
is a third error in one word and can decode as correctable, as in any
SEC-DED code.

``ECC_INJECT`` is held in ``rsi_regs`` and reaches the counters through
two register stages: the error pattern (both flips as one 64-bit mask, so
two flips of one bit cancel), and then its decode as a clean and as a
poisoned word, which the bypass needs and which is too deep for the
encode stage. Three cycles after the register write at the earliest, the
first update or clear in the encode stage (*t* + 4) takes the pattern,
the even half first when both halves have one in the same cycle, and the
pattern is XORed into the codeword that is written. A take in the cycle
of an ``ECC_INJECT`` write or in either of the two cycles after it uses
the pattern from before that write, so ``rsi_regs`` then keeps the flips
of that write for the next update or clear.

Stash sizing
------------

``STASH_ENTRIES`` is 2. The plan started at 4, and the parameter accepts
2 to 8. The size was set after the first synthesis to bring the partition
nearest its planned 25,000 cells: 27,165 cells at 4 entries and 25,881 at
2 (runs P2 and S2), so an entry costs about 320 cells. The price is a
higher chance of a failed insertion near full load, given below.

Insertion failures
~~~~~~~~~~~~~~~~~~

A table of two ways of 256 entries and a stash of *s* entries can hold a
set of keys when every connected group of keys, taken as edges between
their h0 and h1 slots, has no more keys than slots, apart from at most
*s* keys in all, which go to the stash. For loads below the two-way
threshold (fewer keys than the 256 entries of one way) the probability
that a set of *n* keys cannot be placed falls roughly as
O(1/m\ :sup:`s+1`), with *m* = 256 (Kirsch, Mitzenmacher and Wieder, "More
Robust Hashing: Cuckoo Hashing with a Stash"). At 256 keys the table is at
that threshold, and the probability falls only about fourfold with each
stash entry. Above it a set of random keys cannot be placed with any
stash of 2 to 8.

The estimates below assume independent, uniform hashes. They come from
sampling two million random key sets for each load of up to 256 keys and
200,000 above it. Both hashes are CRC-8 functions and so linear in the
key, and a structured key set can fare better or worse.

.. list-table::
   :header-rows: 1

   * - Keys *n*
     - Load of the 512 slots
     - *s* = 2
     - *s* = 4
     - *s* = 8
   * - 192
     - 38%
     - 1e-5
     - below 1e-6
     - below 1e-6
   * - 224
     - 44%
     - 4e-4
     - 5e-6
     - below 1e-6
   * - 256
     - 50%
     - 9e-3
     - 6e-4
     - 1.5e-6
   * - 288
     - 56%
     - 0.12
     - 0.026
     - 7e-4
   * - 384
     - 75%
     - 1.0
     - 1.0
     - 0.99

With 2 entries a port therefore holds up to about 224 keys with a chance
of a failed insertion below one in a thousand, and 256 keys with a chance
of about one in a hundred (one in 1,700 with 4 entries). At 384 keys about
19 keys on average exceed what the ways can hold, so about 17 keys find no
place with a stash of 2. The stream ID space of 512 is larger than the table's
practical load, and several keys can share one stream ID.

The host places every entry and the block never moves one. An insertion
failure therefore means that the host must move entries itself, along a
path of alternative slots that ends in a free slot or the stash, or that
the key cannot be added. The host knows both hashes of every key from the
interface manual. It moves the entry nearest the free slot first, copying
it into the free slot before the next entry on the path overwrites its
old slot, so that every key can be found at every moment. A key that is
briefly in two places resolves by priority to the same stream ID and
queue.

Compare timing
~~~~~~~~~~~~~~

Each probe compares the 116-bit vector {type, key} against all *s* stash
entries in parallel and selects the matching entry by priority, in the
probe cycle. Only one probe occurs per cycle, so one bank of comparators
serves all three keys of a frame. A compare is 116 XNOR gates and a
reduction tree of about four levels of 4-input gates, and each probe key
bit drives *s* compare inputs. With 2 entries the compare and a 2-way
priority select of the 12-bit result (stream ID and queue) take about one
gate level less than with 4, which fitted the cycle in run P2 near the
limit of about 12 to 16 gate levels at the slow corner.
With 8 entries the fan-out and the select each add about one level, and
the select would move to the next cycle, which the schedule allows because
the way data also arrives a cycle after the probe. An entry costs about
290 cells by this count (128 clock-gated flops, 116 XNOR gates and the
tree) and 320 cells as synthesized.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is placed at 52% utilisation, counted as cells, taps and
macros over the core area. The first outline follows from estimates of
3,500 um\ :sup:`2` of cells and 5,618 um\ :sup:`2` of SRAM (2 x 16.72 x 84
um for the ways and 4 x 16.72 x 42 um for the counter banks, abstract
model, estimate). The core area is (3,500 + 5,618) / 0.52 = 17,535
um\ :sup:`2`. The height is set by the west and east columns, which stack a
way (84 um), the middle band (30 um) and a counter bank (42 um), so it is
156.06 um (578 rows of 0.27 um). The width is 17,535 / 156.06 = 112.36 um,
rounded to 112.32 um (2,080 sites of 0.054 um), which gives 52.0%.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline (estimate)
     - Measured at the first full pass
   * - Cell area (cells and taps)
     - 3,500 um\ :sup:`2`
     - 4,562.9 um\ :sup:`2` at R3 (4,499.2 and 63.7); 4,544.1 um\ :sup:`2` at P4
   * - Macro area
     - 5,618 um\ :sup:`2`
     - 5,617.9 um\ :sup:`2`
   * - Partition core
     - 112.32 x 156.06 um
     - 118.37 x 157.68 um at R3; 125.28 x 157.68 um at P4
   * - Utilisation
     - 52.0%
     - 54.5% at R3; 51.4% at P4
   * - Top die
     - 1,006.56 x 172.06 um
     - 1,061.86 x 179.28 um on R3; 1,117.15 x 179.28 um on P4, built from
       run T10 on to T17m; 1,113.70 x 179.28 um on P12 (T18)

The outline was corrected from the measured areas of the routed run R3:
the core width now allows for the 13.6% growth of the cell area from the
floorplan to routing that R3 showed, and run P4 was built at that outline
(``runs/port_route.rst``). The partition die is the core with a margin of
0.432 um at each side and 2.16 um at the top and bottom, so P4's is
126.14 x 162.00 um, and the top strip is 8 partitions and 9 channels or
bands of 12 um wide.

Macro arrangement
~~~~~~~~~~~~~~~~~

The fakeram pins lie on the macro's west edge in R0, so an MY macro faces
east. The way SRAMs stand in the south-west (MY) and south-east (R0)
corners with their pins facing inward. The parser, keys, hashes, stash and
compare lie between them (78.88 um), next to the MAC pins on the south
edge.

The counter banks stand along the north edge as two facing pairs. Bank 0
(MY) in the north-west corner faces bank 2 (R0), and bank 1 (MY) faces
bank 3 (R0) in the north-east corner. Each counter pipeline lies between
its pair, so that the bypass loop sits tight against its banks. Banks 2
and 1 stand back to back at the centre with a gap for the clock. The four
banks take 66.88 um of the north edge, which leaves 45.44 um for the two
pipelines and the gap.

The band of about 30 um across the middle holds the chain and time hops,
the registers, the resolve and the descriptor FIFO. Every macro is flush
with an edge of the core, because the short rows beside a macro get no
taps.

Partition pins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``mac_*`` (137 pins), between the ways
   * - North
     - ``desc_*``, ``clk`` at the centre, ``rst_n``, ``scan_en``
   * - West
     - ``cfg_in_req``, ``cfg_in_rsp``, ``time_in``, ``scan_in`` (149 pins),
       in the middle band
   * - East
     - ``cfg_out_req``, ``cfg_out_rsp``, ``time_out``, ``scan_out`` (149
       pins), at the same heights as their west partners

The west and east pins stand at equal heights so that each wire crosses
its channel straight. At twice the M4 pitch the 149 pins of a side take
about 14 um of the 30 um band.

Top strip
~~~~~~~~~

The top places the eight partitions in one row with 12 um channels and
12 um at each end, a band of about 12 um along the north edge and one of
about 4 um along the south edge. The first outline, from the estimated
partition of 112.32 x 156.06 um, was 1,006.56 x 172.06 um. As built from
the measured partition of 125.712 x 162.00 um (run T18e on P12), the
partition pitch is 137.712 um, and the die is 12 + 8 x 125.712 + 7 x 12 +
12 = 1,113.696 um wide. The partition's width follows its cell area after
synthesis ("Partition outline"), so the strip's width moves with each new
layout of the partition (1,117.152 um on P11c). Its height is 4 + 162.00 + 12 = 178 um rounded up
to whole 2.16 um steps, 179.28 um, so the partitions stand from y = 4.32
to 166.32 um and the north band is 12.96 um high. The ratio is 6.2:1.
The MAC pins of port *k* stand on the south edge directly below
partition *k*'s MAC pins.

The merger, the APB bridge and the clock root sit at the centre of the
north band. The descriptor buses run east and west on M6 over the northern
part of the partitions and drop on M7 into the merger. Over partitions 3
and 4 the buses of the three partitions beyond pass (384 wires). At the
M6 pitch of 0.064 um they take about 25 um of height, or about 49 um at
half the tracks, within the counter-bank row and the upper middle band.

The top's own cells go in the bands, channels and ends, 31,778
um\ :sup:`2` of the core in T18e. Its 17,988 cells took 2,124 um\ :sup:`2`
at synthesis and 2,904.6 um\ :sup:`2` placed and routed with the tree and
buffers (S51), 9.1% of that area. The plan put the skid buffers, lane
registers and bridge at the centre of the north band and in the two
channels beside it. The floorplan gives them no region, and in T18e the
placer spread them along the band instead: each skid buffer stands in the
band above its own partition or the channel beside it, most of lane 0
between x = 255 and 421 um (above partitions 1 to 3), most of lane 1
between x = 689 and 844 um (above partition 5), the bridge between
x = 284 and 475 um (half of it east of 456 um) and the top registers
between 449 and 464 um (10th to 90th percentile of the cells' x). The centre of the band, between x = 500 and
600 um, holds 101 cells, most of them buffers at the top level of the
hierarchy beside the north pins. The repeaters of the descriptor buses and the chain stand
in the channels they cross.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supplies
   * - Partition
     - M1 to M5
     - M1 and M2 followpins, M5 straps as supply pins, SRAMs joined from
       M4 to M5
   * - Top
     - M1 to M7 (H-tree and descriptor buses on M6 and M7)
     - M8 and M9, with via stacks to the partitions' M5 straps and to the
       top's own rows

Power grid and IR drop
----------------------

The macro power is taken as 1.5 mW for each 256x64 and 2.5 mW for each
256x128 (estimate on the abstract SRAM model). A partition's macros draw
4 x 1.5 + 2 x 2.5 = 11 mW, and the top's 48 macros 88 mW. The rest of the
power comes from the workload run on the final netlist.

The static IR limit of 3% per rail is shared as 1% inside the partition
and 2% in the top, because the drops of the two levels add. At the 0.7 V
typical supply these are 7 mV and 14 mV. The chip is assumed to feed the
block from bumps with 16 um pads, VDD and VSS each on their own 50 um grid
and the two grids offset by 25 um in both directions. That gives about 70
bumps of each rail over the strip and about 7 over each partition. M9 may
be at most 2 um wide, so each bump column has five M9 straps of its rail,
3 um apart, which a pad covers over 14 um of its 16 um. Each bump is given
to the analysis as source points on the five straps under its pad.

The partition's own check feeds every M5 strap ideally, and the top's
check stops at those straps. The drop along the partition's M5 straps
between the top's via stacks is therefore counted at neither level. M5
runs north to south and M8 east to west, so the length of strap between
two via stacks is the top's M8 pitch, and the drop grows with its square
(about 0.6% at a pitch of 25 um, estimate). The top's M8 pitch over the
partitions is set from that drop so that it fits inside the top's 2%, and
one flat static analysis of both grids with the bump sources confirms the
3% total.

Clocking
--------

H-tree
~~~~~~

``clk`` enters at the centre of the north edge from the chip's clock unit.
A scripted H-tree on M6 and M7 branches three times along the north band,
with matched buffers and wire at every level, and ends at one tap on each
partition's ``clk`` pin. The buffers stand in the band's lowest rows; each
arm's wire leaves them on M7 and runs straight on M6 in a corridor of its
own a few microns inside the partitions' top edge, over the partitions
(whose abstracts block M1 to M5 only) and between the top's M8 supply
straps, so that the band's own M6 traffic does not bend it
(``flow/marten_rsi/trunk_route.tcl``; run T15 in ``runs/top_route.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Arm
     - Reaches
   * - 1
     - about 248 um (2 partition pitches)
     - the centres of the west and east halves
   * - 2
     - about 124 um (1 pitch)
     - the centres of partition pairs
   * - 3
     - about 62 um (half a pitch)
     - each partition's ``clk`` pin

The tree inside a partition is built by the partition's own flow. The
top's own registers are clocked by a tree from the root that is balanced
to the partitions' measured mean register latency. Clock gates sit at
both levels and take ``scan_en`` as their test enable.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget (slow corner)
   * - ``clk`` pin to partition tap
     - 300 ps
   * - Partition tap to registers
     - 250 ps
   * - Insertion delay
     - 550 ps design figure, 50 ps margin under the 600 ps limit
   * - Tap spread
     - 15 ps, at both corners
   * - Skew over all registers of the flat design
     - 100 ps

Hold on the partition hops
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register chain and the time bus cross from one partition to the next
in one cycle. Partitions 3 and 4, on either side of the centre, share only
the root. Of their roughly 550 ps of insertion delay, about 500 ps lies on
diverging branches, and on a hold check the launch is taken 5% early and
the capture 5% late. That is about 2 x 25 = 50 ps at the slow corner,
before the 8 ps hold uncertainty and the tap spread. The same partition is
placed eight times, so every copy must meet the worst hop. The chain and
time inputs therefore get a negative minimum input delay in the
partition's budget, and hold repair pads them inside the partition, the
same in all eight copies. Neighbour hold is reported from the routed and
extracted top at both corners.

Hold on the SRAMs
~~~~~~~~~~~~~~~~~

Every SRAM input has a 50 ps hold in the abstract model, which is a
typical-only view and so takes a 10% derate, 55 ps (estimate). A
partition has 572 SRAM inputs. At the fast corner a flop's clock-to-output
is about 34 ps, so padding each input would take three to four buffers,
about 2,000 cells and 4% of the partition's cell area, against the limit
of 10% for all hold buffers. The SRAM clock pins are therefore placed on
an early branch of the partition's tree, so that the hold is met by the
clock. The cost is the same time on paths into the SRAMs, and the paths
out of the SRAMs (218 ps clock-to-output, estimate) gain it. The skew
target counts registers, so the early SRAM branch does not enter it.

Timing
------

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - Case analysis
   * - ``func``
     - 1.120 ns
     - 10 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1

The clock uncertainty is 34 ps for setup and 8 ps for hold, with 5%
derates early and late on cells and nets. Crossings between ``clk`` and
``pclk`` get ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, never clock groups.

Top budgets
~~~~~~~~~~~

Top budgets count from the mean clock arrival at the registers. Every
port has a minimum of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Maximum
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
     - 5 ns

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's port budgets follow from the top's figures, the top's
wires to the partition's pins and the hop analysis above. They count from
the mean clock arrival at the partition's registers, like the top's. The
figures are entered from the partition's SDC in ``constraints/``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 12 46

   * - Ports
     - Dir
     - Max
     - Min
     - Derivation
   * - ``mac_*``
     - in
     - 600 ps
     - 0
     - The top's 560 ps and 0, plus the top's short wire from the south
       pin to the partition pin above it
   * - ``desc_valid``, ``desc_data``
     - out
     - 700 ps
     - 0
     - The cycle less the top's run to the merger's skid register from
       the farthest partition (0 or 7, about 450 um with repeaters) and
       that register's setup
   * - ``desc_ready``
     - in
     - 450 ps
     - 0
     - The skid buffer's registered ready over the same run
   * - ``cfg_in_*``, ``time_in``
     - in
     - 560 ps
     - -65 ps
     - Each side of a hop gets half the cycle (560 ps) for its own wire,
       which also covers the top's 500 ps on ``time_in`` and the west-end
       wire at partition 0. The minimum is negative by the 50 ps of OCV on
       the diverging arms and the 15 ps of tap spread, so that hold repair
       pads these inputs inside every copy
   * - ``cfg_out_*``, ``time_out``
     - out
     - 560 ps
     - 0
     - Registered outputs, the other half of the cycle. Minimum 0, because
       the receiving copy carries the hold padding
   * - ``rst_n``
     - in
     - 200 ps
     - 0
     - From the top's reset register above the partition
   * - ``scan_in``, ``scan_out``
     - in, out
     - 250 ps in (from the falling edge), 320 ps out
     - 0
     - The hop budgets above, and in shift mode a 10 ns cycle with the
       lockup latch at the exit

Flat timing reads both levels' routed netlists with each instance's
parasitics, in every mode at both corners.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Reset
     - Synchronisation
     - Minimum length
   * - ``rst_n``
     - Two flops to ``clk``, one more register above each partition, and
       two flops to ``pclk`` for the APB side's view of the core
     - 64 ``clk`` cycles and 6 ``pclk`` cycles, whichever is longer
   * - ``presetn``
     - Two flops to ``pclk``
     - 4 ``pclk`` cycles

Every control flop has a synchronous reset, so the clocks must run during
reset. Data registers that are reloaded in every cycle or read only under
a valid flag have none (the time bus, the descriptor store, the data
fields of the register chain, the parser's beat registers, the counter
pipeline's data, and the skid and lane data of the merger).
The ``clk`` part of ``rst_n`` covers the synchroniser (2), the partition's
reset register (1), the 8 hops of the register chain and the descriptor
path's 10 stages, 21 cycles, with about three times that as margin. The
``pclk`` part lets the APB side see the core reset through its
synchroniser, end a waiting transfer with PSLVERR and drop ``req`` before
the core leaves reset. ``presetn`` needs two cycles for its synchroniser
and two for the APB side's registers. After ``rst_n`` each partition's
initialiser runs for 256 cycles. The outcome of a reset of one domain
alone is given in the interface manual.

Scan
----

Every flop is a scan flop and every clock gate takes ``scan_en`` as its
test enable, so that gated clocks run during shift. The flow has no scan
replacement step for this kit, so the flops are swapped to scan flops on
the database before placement and the chains are stitched by location
after global placement.

Each partition has four chains from ``scan_in[3:0]`` on the west edge to
``scan_out[3:0]`` on the east edge. The top joins them through the eight
partitions from west to east, so each top chain passes every partition,
and the top's own ``clk`` registers are stitched into these chains. Each
chain leaves its partition through a lockup latch, transparent while
``clk`` is low, which gives half a cycle of hold margin against the clock
skew between neighbours (5 ns at the 100 MHz shift clock). The ``pclk``
registers form a chain of their own from ``scan_apb_in`` to
``scan_apb_out``.

Verification
------------

The interface manual and a Python reference model (``model/``) come
before the RTL. The model takes frames and host accesses and gives the
descriptors in order for each port, the register reads and the counts. Its
generators write the test inputs and expected results to ``tests/cases/``.
The top-level testbench (``tb/``) is written from the interface manual,
not from the RTL. It plays the cases, compares every descriptor and
register read with the model and checks outputs in every cycle where the
manual defines them, and it tests each partition where it stands. A model
of each partition's descriptor FIFO, the skid buffers and the lane output
stages, stepped from the lane pins and the frames' resolve cycles, predicts
every drop at a full FIFO and every lane beat in its cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bench run
     - Content
   * - ``workload``
     - 64-byte frames every 6 cycles on all eight ports with back-to-back
       frames of one stream, full lane contention, a mix of hits and
       misses. Prints ``FIGURE port_mframes_per_s`` (at least 148.8) and
       ``FIGURE max_latency_cycles`` (at most 10), and gives the activity
       for power
   * - ``reset_core``
     - ``rst_n`` alone, at its minimum length, in mid-traffic and in each
       phase of the handshake, with an access in the first cycle after.
       Before one of these resets every writable register of port 6 is
       set away from its reset value, each field of ``ECC_INJECT``
       among them, and read back; after it every register of port 6
       must read its reset value
   * - ``reset_apb``
     - ``presetn`` alone, likewise, including a transfer that waits for
       the initialiser, and ``TOP_STATUS`` read in the first and second
       ``pclk`` cycles after the APB side leaves reset
   * - ``reset_both``
     - Both resets together from a random start state
   * - ``runts_after_long,short_frames``
     - One-beat runts of 1 to 16 bytes after frames of 1,024 beats or more
       (ended at and beyond the length limit, or cut off by the runt's
       start beat), after a core reset, and as the first frame after the
       initialiser. Then 1 to 4 beats, 49 to 64 bytes, on all four ports
       of a lane
   * - ``idle_beats``
     - Random idle cycles inside frames around beats 1, 2 and 3
   * - ``counter_bypass``
     - Host reads and clears at many offsets from updates of the same
       stream, back-to-back frames under host polling
   * - ``fragments``
     - Fragmented and unfragmented IPv4 datagrams of one flow
   * - ``init_traffic``
     - ``rst_n`` released in mid-traffic, with a table write and a counter
       read during initialisation
   * - ``ecc``
     - Single and double errors injected by ``ECC_INJECT``, poisoning,
       read and clear, a poisoned count beside clean streams of its half,
       and a clear that meets an update of its stream while an injection
       waits. Then an ``ECC_INJECT`` write swept across the update that
       takes the previous flips, on even and odd streams, where each read
       must show one order of the two and both orders must occur
   * - ``tables``
     - Writes and reads of both ways, the stash and the destination table,
       every key type and priority, unmatched destinations, unmapped
       addresses and the top registers, and stream and destination
       table writes raced by error frames (each descriptor must be an outcome
       that the interface manual allows, and all frames and the command
       must agree on one landing cycle)
   * - ``drops_aborts``
     - Lane backpressure, descriptor FIFO drops, aborts, and single-beat
       frames that start too early inside an open frame. At least 20
       frames must resolve at a full FIFO in a cycle in which it hands a
       descriptor on. Frames with ``mac_error`` among good frames of the
       same stream on every key type, hit and miss, under two
       ``MISS_QUEUE`` values a port that differ in every bit

A run that names two cases plays the second after a reset of both
domains. The bench is run by ``signoff`` on the RTL and on the synthesised and
final netlists from random start states. ``signoff`` also measures line
and branch coverage, draws mutants over all modules and over control
logic, proves the final netlist equal to the synthesised one and to the
RTL, and checks the structure and the clock-domain crossings.

The project's own scripts cover the rest: a scan shift simulation through
every chain, a four-state Icarus run in which no control output is
unknown after reset and every register of port 6 reads its reset value
with no unknown bit, flat timing across both levels, a flat static IR
analysis with the bump sources, and the targets that ``signoff`` does not
measure. Those are utilisation, channel widths, SLVT share, insertion
delay, skew, tap spread and neighbour hold from the routed and extracted
design at both corners, and hold-buffer area. A floorplan and scan check
holds the placed design and the flow's settings to the floorplan targets
in CI.
