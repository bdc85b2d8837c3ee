Marten-RSI interface
====================

Marten-RSI takes received frames from eight 100GbE MACs, identifies the
stream of each frame, counts it and emits one descriptor per frame to the
host queue engine. This manual gives what is seen at the ports and
registers of the top ``marten_rsi`` and of the partition ``rsi_port``.
Every cycle count is in ``clk`` cycles unless a ``pclk`` cycle is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 892.86 MHz (1.120 ns). Every partition and the merger run on it.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Core reset, active low, asynchronous at the top's pin. It is
       synchronised to ``clk`` (two flops) and to ``pclk`` (two flops), and
       registered once more above each partition. Every control flop has
       a synchronous reset, so ``clk`` must run while ``rst_n`` is low.
       Data registers that are reloaded in every cycle (the time bus) or
       read only under a valid flag have none.
   * - ``presetn``
     - APB reset, active low, asynchronous at the pin, synchronised to
       ``pclk`` (two flops) and registered once more, so the APB side
       leaves reset 3 ``pclk`` cycles after ``presetn`` rises, one cycle
       after its view of ``rst_n`` can change. ``pclk`` must run while it
       is low.
   * - ``scan_en``
     - Scan shift enable. Held at 0 in functional operation.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must stay low for at least 64 ``clk`` cycles and at least 6
``pclk`` cycles, whichever is longer. The ``clk`` part covers the two-flop
synchroniser, the partition's reset register, the 8-hop register chain
and the deepest pipeline (the descriptor path, 10 stages) with margin.
The ``pclk`` part lets the APB side see the core reset through its
two-flop synchroniser and end a waiting transfer with an error before
the core comes out of reset.

``presetn`` must stay low for at least 4 ``pclk`` cycles: two for its
synchroniser and two for the APB side's registers to settle.

After ``rst_n`` rises, each partition's initialiser runs for 256 cycles
(see `Initialisation`_).

Partition ``rsi_port``
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs (west)
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs (east), low in the RTL, and the chains are
       stitched after placement
   * - ``mac_valid``
     - in
     - 1
     - A beat is present
   * - ``mac_sop``
     - in
     - 1
     - First beat of a frame
   * - ``mac_eop``
     - in
     - 1
     - Last beat of a frame
   * - ``mac_bytes``
     - in
     - 5
     - Valid bytes in the last beat (1 to 16)
   * - ``mac_error``
     - in
     - 1
     - The MAC found an error in the frame
   * - ``mac_data``
     - in
     - 128
     - Frame bytes; ``mac_data[7:0]`` is the first byte of the beat on the wire
   * - ``desc_valid``
     - out
     - 1
     - A descriptor is offered
   * - ``desc_ready``
     - in
     - 1
     - The merger takes the descriptor
   * - ``desc_data``
     - out
     - 126
     - Descriptor (see `Descriptor`_)
   * - ``cfg_in_req``
     - in
     - 47
     - Register chain request from the west (see `Register chain`_)
   * - ``cfg_in_rsp``
     - in
     - 34
     - Register chain response from the west
   * - ``cfg_out_req``
     - out
     - 47
     - Register chain request to the east
   * - ``cfg_out_rsp``
     - out
     - 34
     - Register chain response to the east
   * - ``time_in``
     - in
     - 64
     - Time from the west neighbour
   * - ``time_out``
     - out
     - 64
     - Local time, to the east neighbour

MAC contract
~~~~~~~~~~~~

A frame is delivered from its destination address through its FCS, 16
bytes a beat. Beat *n* of a frame carries frame bytes 16\ *n* to
16\ *n* + 15, byte 16\ *n* + *i* in ``mac_data[8i+7:8i]``. The MAC never
applies backpressure. It guarantees at most one beat per cycle and at
least 6 cycles from one start beat to the next, and it may leave idle
cycles (``mac_valid`` low) inside a frame. ``mac_sop``, ``mac_eop``,
``mac_bytes``, ``mac_error`` and ``mac_data`` are read only while
``mac_valid`` is high. A single-beat frame has ``mac_sop`` and
``mac_eop`` in the same beat.

The frame length is 16 for each beat before the last, plus ``mac_bytes``
of the last beat. A ``mac_bytes`` of 0 or above 16 on the last beat
counts as 16. ``mac_bytes`` of other beats is ignored. A length above
16,383 bytes is reported and counted as 16,383. ``mac_error`` in any
beat of a frame marks the frame.

Frame outcomes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - Frame of 64 bytes or more, no error
     - Lookup, descriptor, stream counters updated on a hit
   * - Frame of 64 bytes or more with ``mac_error``
     - Lookup and descriptor with the error bit set and the queue from
       ``CONTROL.MISS_QUEUE``, on a hit as on a miss, so that no damaged
       frame reaches a stream's queue. Hit, stream ID, key type and the
       other fields are those of the same frame without error. Stream
       counters are not updated
   * - Frame shorter than 64 bytes (runt), with or without error
     - Dropped: no descriptor, no stream count. ``RUNT_DROPS`` counts it
   * - Lookup miss
     - Descriptor with hit 0, stream ID 0 and the queue from
       ``CONTROL.MISS_QUEUE``. ``MISSES`` counts it, also when the
       descriptor is then dropped at a full FIFO. No stream count
   * - Descriptor FIFO full when the frame resolves
     - No descriptor. ``FIFO_DROPS`` counts it. Stream counters are
       updated as for any other frame
   * - Start beat inside an open frame
     - The open frame is dropped with no descriptor and no stream count,
       and ``ABORTS`` counts it. The start beat opens a new frame
   * - Start beat less than 6 cycles after the previous start beat
     - Outside the MAC contract. The open frame, if any, is aborted as
       above, and this start beat opens no frame. Its beats are ignored
       up to the next start beat. The spacing counts from every start
       beat, including one that opened no frame
   * - Beat with ``mac_valid`` high and no open frame, not a start beat
     - Ignored
   * - Start beat too soon after reset (see `Initialisation`_)
     - The frame is ignored entirely, as in reset (no count anywhere)

Parsing and keys
~~~~~~~~~~~~~~~~

Multi-byte fields are in network order: the field at bytes *a* and
*a* + 1 is {byte *a*, byte *a* + 1}. Bytes 0 to 5 hold the destination
address (DMAC), bytes 6 to 11 the source address (SMAC). A TPID of
0x8100 or 0x88A8 at bytes 12 and 13 starts the outer tag. Its TCI at
bytes 14 and 15 gives PCP (TCI[15:13]) and VID (TCI[11:0]). A second TPID
of either value at bytes 16 and 17 starts an inner tag, whose TCI at 18
and 19 is skipped. The EtherType follows the last tag, at byte 12, 16 or
20. At most two tags are parsed; a third TPID is taken as the EtherType.
An untagged frame has VID 0 and PCP 0 in every key and in its descriptor.

The IPv4 header starts after the EtherType (byte 14, 18 or 22). A frame
is an IP candidate when the EtherType is 0x0800, the first header byte
is 0x45 (version 4, IHL 5), the MF flag and fragment offset are zero,
and the protocol is 17 (UDP). DSCP is header byte 1 bits [7:2]. The
addresses are header bytes 12 to 19 and the UDP ports bytes 20 to 23,
so with two tags the last byte used is frame byte 45, in beat 2.

Keys are 114 bits. The three key types are:

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Key bits
   * - Null (802.1CB null stream identification)
     - 1
     - [113:60] zero, [59:12] DMAC, [11:0] VID
   * - Source (source MAC and VLAN)
     - 2
     - [113:60] zero, [59:12] SMAC, [11:0] VID
   * - IP
     - 3
     - [113:82] source address, [81:50] destination address,
       [49:34] source port, [33:18] destination port, [17:12] DSCP,
       [11:0] destination tag

A MAC address is placed with its first byte in the most significant
position (DMAC bits [59:52] of the null key hold frame byte 0).

The destination tag carries the destination MAC address and VLAN into
the IP key, as IP stream identification compares them too. The
destination table holds ``DEST_ENTRIES`` (8) entries of valid, DMAC,
VID and a 12-bit tag, written by the host. An IP candidate forms an IP
key only when its DMAC and VID equal a valid entry, and takes the tag
of the lowest-numbered such entry. Entries may share a tag, so that
several destinations lead to one IP stream. An IP candidate with no
destination match is looked up by its null and source keys alone.

Stream table
~~~~~~~~~~~~

Each partition has a two-way cuckoo table (way 0 and way 1, 256 entries
each, one SRAM a way) and a stash of ``STASH_ENTRIES`` (2) entries in
flops. An entry is 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:126]
     - Key type (0 empty)
   * - [125:117]
     - Stream ID
   * - [116:114]
     - Queue
   * - [113:0]
     - Key

Each key is hashed over the 116-bit vector {type, key} by two CRC-8
functions. The CRC register starts at 0x00, and the bits are taken from
bit 115 down to bit 0: for each bit *b*, with *f* = crc[7] xor *b*, the
register shifts left by one and is XORed with the polynomial when *f* is
1. h0 uses polynomial 0x07 and h1 polynomial 0x2F. Way 0 is read at
index h0 and way 1 at index h1. An entry matches when its type and key
equal the probe's. A stash entry is compared wherever it is. Where two
stash entries match one key, the lower slot wins.

Each frame probes up to three keys: null, source and, for an IP frame,
IP. Where a key matches in more than one place, way 0 wins over way 1,
and way 1 over the stash. Across keys, an IP match wins over a null
match, and a null match over a source match. The host places every entry
and the block never moves one. An entry that the host cannot place in
either way or the stash cannot be added. With 2 stash entries, two ways
of 256 and 512 streams at most, the host must keep the load so that each
new key finds a free slot (see "Stash sizing" in the design manual).

Counters
~~~~~~~~


Each stream ID has a frame count and an octet count of 56 bits, each
stored as a 64-bit SEC-DED word. A hit on a frame without error adds 1
to the frame count and the frame length to the octet count. Counts wrap
modulo 2^56.

The code is a Hsiao (64,56) code. Data bits are codeword bits [55:0] and
check bits [63:56]. Data bit *j* has as its column the *j*-th 8-bit value
of weight 3 in increasing numeric order (0x07 for bit 0, 0x0B for bit 1,
0x0D for bit 2, up to 0xE0 for bit 55). Check bit *i* is the XOR of the
data bits whose column has bit *i* set. On a read, the syndrome is the
recomputed check bits XOR the stored ones. A zero syndrome means no
error. A syndrome equal to a data bit's column marks that bit, which is
corrected. A syndrome of weight 1 marks a check bit, and the data is
used as stored. Both are correctable errors. Any other syndrome is an
uncorrectable error.

A word read with an uncorrectable error is poisoned. It is written back
with its stored data and check bits that equal the correct code XOR
0x03, which always decodes as uncorrectable, and updates do not add to
it. A poisoned count stays poisoned until the host clears it. A further
bit flip in a poisoned word can make it decode as correctable, which
the code cannot prevent.

Every counter operation (a frame update, a host read or a clear) writes
its word back, so a corrected error is repaired by the next operation on
that stream. Each word read that finds a correctable error counts once
in ``ECC_CORRECTED``, and each word read that finds an uncorrectable
word, poisoned ones included, counts once in ``ECC_UNCORRECTABLE``,
whether the read is a frame update's or the host's, so an operation that
finds errors in both its frame and its octet word counts twice. A host
read of a poisoned count returns its stored data bits. The host sees each
count's state in ``COUNTER_STATUS``.

Updates and host operations on one stream take effect in the order in
which their frames resolve or their commands reach the partition, with
no update lost, even back to back. Where a frame resolves in the cycle
in which a command reaches the counters, the frame's update comes
first.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - Timestamp: the local time in the cycle of the frame's start beat
   * - [72:64]
     - Stream ID (0 on a miss)
   * - [75:73]
     - Queue
   * - [89:76]
     - Frame length in bytes
   * - [90]
     - Hit
   * - [92:91]
     - Type of the matched key (0 on a miss)
   * - [93]
     - MAC error
   * - [105:94]
     - Outer VID
   * - [108:106]
     - Outer PCP
   * - [124:109]
     - EtherType after the tags
   * - [125]
     - IP key formed

Descriptors leave a partition in the order of the frames' last beats. A
frame resolves at the descriptor FIFO exactly 3 cycles after the cycle of
its last beat at the partition's pins, whatever its length and idle
cycles. The FIFO holds 4 descriptors, counting the one offered on
``desc_data``. A frame that resolves while 4 descriptors are held is
dropped, unless ``desc_ready`` takes one in the same cycle. Otherwise its
descriptor enters the FIFO at the end of that cycle. The output register
is loaded directly when the FIFO is empty or its only descriptor is taken
in the same cycle. Such a descriptor is on ``desc_data`` with
``desc_valid`` in the next cycle, 4 cycles after the last beat.
``desc_valid`` stays high and ``desc_data`` stable until ``desc_ready``
takes it.

Time
~~~~

The time passes two registers in each partition: ``time_in`` is
registered at the pins, and ``time_out`` becomes that value plus twice
``TIME_STEP`` (64-bit, wrapping, with the 32-bit ``TIME_STEP``
zero-extended). ``time_out`` is therefore ``time_in`` of two cycles
earlier plus two steps. With ``TIME_STEP`` equal to the counter's
increment per cycle, every partition shows the top's ``time_in`` of the
same cycle. The partition's local time is ``time_out``.

Register chain
~~~~~~~~~~~~~~

The request bus is 47 bits and the response bus 34:

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Field
   * - request
     - [46]
     - Valid
   * - request
     - [45]
     - Write
   * - request
     - [44:42]
     - Hop count
   * - request
     - [41:32]
     - Register (word address)
   * - request
     - [31:0]
     - Write data
   * - response
     - [33]
     - Valid
   * - response
     - [32]
     - Error
   * - response
     - [31:0]
     - Read data

Each partition registers both buses once. A valid request whose hop
count is zero is performed by this partition and is not passed on.
Otherwise the hop count is decremented and the request passed east. The
partition that performs a request drives a valid response for one cycle
once the access is complete, and each partition passes the response bus
east, registered. Only one request is in flight at a time. Host accesses
wait while the initialiser runs.

Initialisation
~~~~~~~~~~~~~~

For 256 cycles after its reset ends, each partition writes every way
entry empty (all zero) and every counter word zero with valid check bits
(all-zero codeword). The stash, the destination table and the status
registers are reset by ``rst_n`` itself. ``STATUS.INIT_DONE`` rises when
the initialiser ends. A start beat in the first 255 cycles in which
``rst_n`` is high at the partition's pin is ignored, and one in any later
cycle opens a frame.

Partition registers
~~~~~~~~~~~~~~~~~~~

Register addresses are word addresses (APB address bits [11:2]). Reading
an address not listed gives read data 0 and an error response; writing
one does nothing and gives an error response. Writing a read-only
register does nothing and gives no error. Bits outside a register's
listed fields read as 0, and writing them has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x52534931
     - Identification
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - [2:0] ``MISS_QUEUE``, the queue of descriptors that miss or carry
       the error bit. A frame takes ``MISS_QUEUE`` as it stands in the
       cycle in which the frame resolves
   * - 0x002
     - ``STATUS``
     - RO
     - 0
     - [0] ``INIT_DONE``
   * - 0x003
     - ``TIME_STEP``
     - RW
     - 1
     - Added to the time at each hop
   * - 0x004
     - ``TABLE_CMD``
     - RW
     - 0
     - [7:0] index, [9:8] target (0 way 0, 1 way 1, 2 stash, 3
       destination table), [12] write. Writing starts the operation
   * - 0x005 to 0x008
     - ``TABLE_DATA0`` to ``TABLE_DATA3``
     - RW
     - 0
     - Entry bits [31:0] to [127:96]
   * - 0x009
     - ``COUNTER_CMD``
     - RW
     - 0
     - [8:0] stream ID, [16] clear. Writing starts the operation
   * - 0x00A
     - ``FRAMES_LO``
     - RO
     - 0
     - Frame count bits [31:0]
   * - 0x00B
     - ``FRAMES_HI``
     - RO
     - 0
     - [23:0] frame count bits [55:32]
   * - 0x00C
     - ``OCTETS_LO``
     - RO
     - 0
     - Octet count bits [31:0]
   * - 0x00D
     - ``OCTETS_HI``
     - RO
     - 0
     - [23:0] octet count bits [55:32]
   * - 0x00E
     - ``COUNTER_STATUS``
     - RO
     - 0
     - [0] frame count corrected, [1] frame count poisoned, [2] octet
       count corrected, [3] octet count poisoned
   * - 0x00F
     - ``ECC_INJECT``
     - RW
     - 0
     - [5:0] bit A, [13:8] bit B, [16] flip A, [17] flip B, [18] count
       (0 frames, 1 octets)
   * - 0x010
     - ``FRAMES_OUT``
     - RC
     - 0
     - Descriptors written to the FIFO
   * - 0x011
     - ``RUNT_DROPS``
     - RC
     - 0
     - Runts dropped
   * - 0x012
     - ``FIFO_DROPS``
     - RC
     - 0
     - Frames dropped at a full descriptor FIFO
   * - 0x013
     - ``ABORTS``
     - RC
     - 0
     - Frames ended by a start beat
   * - 0x014
     - ``MISSES``
     - RC
     - 0
     - Frames with no matching key
   * - 0x015
     - ``ECC_CORRECTED``
     - RC
     - 0
     - Correctable counter errors
   * - 0x016
     - ``ECC_UNCORRECTABLE``
     - RC
     - 0
     - Uncorrectable counter errors

RC registers are 32-bit event counts that wrap. Any write clears one. A
clear keeps the events of its own cycle. An event counts within 9 cycles
after the last beat of its frame (for ``ABORTS``, after the start beat
that ends the frame). An event that a command causes counts within 10
cycles after the command's request reaches the partition, or after the
initialiser ends if that is later. A read or clear in that time may or
may not include the event.

Table operations
^^^^^^^^^^^^^^^^

A write of ``TABLE_CMD`` with [12] set writes ``TABLE_DATA0`` to
``TABLE_DATA3`` into the entry that index and target name. With [12]
clear it reads that entry into ``TABLE_DATA0`` to ``TABLE_DATA3``. The
write of ``TABLE_CMD`` completes (its chain response is sent) only when
the operation is done. A way access waits for a cycle in which no probe
reads that way. A stash index at or above ``STASH_ENTRIES``, or a
destination index at or above ``DEST_ENTRIES``, does nothing and gives
an error response. ``TABLE_CMD`` reads back as written, also after a
refused command.

A destination table entry in ``TABLE_DATA`` is [47:0] DMAC (first byte
in [47:40]), [59:48] VID, [71:60] tag and [127] valid. Other bits read
as 0.

Each key of a frame reads the stream table in a cycle of its own. With
the frame's start beat at the pins in cycle *s* and its beat 2 in cycle
*b*, the null key reads in cycle *s* + 2, the source key in *s* + 3 and
the IP key in *b* + 2, which is *s* + 4 unless idle cycles come before
beat 2. A table write lands at the end of one cycle, and a key that reads
in a later cycle sees it. A stash or destination write lands in the cycle
in which the command reaches the table, whatever the frames read. A way
write lands in the first cycle from then on in which no key reads the
table, so it never falls between the null and source reads of a frame,
nor between its source and IP reads unless idle cycles delay beat 2.
Every write lands after the APB transfer of ``TABLE_CMD`` starts and
before it completes.

Each key's outcome is that of the table as it stood at its read, and the
frame resolves from these outcomes as usual. A frame whose reads straddle
a write can therefore take the old entry of one key and the new entry of
another, or neither. For example, a stash slot that held an IP-key entry
and is rewritten with a null-key entry between the frame's null and IP
reads is missed by both keys. A host that moves a key's stream to an
entry of another key type writes the new entry into a free slot first and
empties the old one afterwards, so that every frame finds one of them.

A frame reads the destination table once, in cycle *b*, and takes from
that one read both whether it forms an IP key and the tag. It sees a
destination write that lands at the end of cycle *b* - 1 or earlier. A
write that lands at the end of cycle *b* or *b* + 1 comes after this read
but before the IP key reads the stream table in *b* + 2, so the frame
forms its IP key, or none, from the old entry. Each frame therefore takes
the destination table whole, either as it stood before the write or after
it. To add an IP stream the host writes its stream table entry first and
its destination entry afterwards, and to remove one it empties the
destination entry first. Every frame that forms the IP key then finds its
stream table entry, because the next table write needs an APB transfer of
its own and lands well after *b* + 2.

Counter operations
^^^^^^^^^^^^^^^^^^

A write of ``COUNTER_CMD`` reads both counts of the stream into
``FRAMES_*``, ``OCTETS_*`` and ``COUNTER_STATUS``. With [16] set it also
writes both counts zero with a valid code, which clears poison, in the
same read-modify-write. The write of ``COUNTER_CMD`` completes only when
the result registers hold the values. The operation takes its place in
the counter pipeline among frame updates: an update that resolves before
it is included in the read and, on a clear, lost from the new count;
an update that resolves after it counts from zero.

``ECC_INJECT`` is a test aid. While flip A or flip B is set, the next
write of the selected count by an update or a clear (to any stream,
never the write-back of a plain host read)
flips the named codeword bits as stored, and the flip bits then clear.
With flip A and flip B on the same bit, the bit is flipped twice, and the
word is stored unchanged. Which of an update or clear and an
``ECC_INJECT`` write comes first is free where the write's request
reaches the partition within 1 cycle after the update resolves or the
clear's request arrives. An earlier write is taken by that update or
clear, and a later one waits for the next. Where an update or clear of an
even and one of an odd stream ID write in the same cycle, the even one
takes the flips.

Top ``marten_rsi``
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - in
     - 1 each
     - See `Clocks and resets`_
   * - ``mac<k>_valid``, ``_sop``, ``_eop``, ``_bytes``, ``_error``, ``_data``
     - in
     - 1, 1, 1, 5, 1, 128
     - MAC port *k* (0 to 7), as the partition's ``mac_*``, straight to partition *k*
   * - ``time_in``
     - in
     - 64
     - NIC time, to partition 0
   * - ``lane<j>_valid``
     - out
     - 1
     - Lane *j* (0, 1) offers a descriptor
   * - ``lane<j>_ready``
     - in
     - 1
     - The host queue engine takes it
   * - ``lane<j>_data``
     - out
     - 128
     - [125:0] the partition's descriptor, [127:126] the port within the
       lane; lane 0 serves ports 0 to 3, lane 1 ports 4 to 7
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB PSEL, PENABLE, PWRITE
   * - ``apb_addr``
     - in
     - 16
     - PADDR; [15:12] target, [11:2] register, [1:0] ignored
   * - ``apb_wdata``
     - in
     - 32
     - PWDATA
   * - ``apb_rdata``
     - out
     - 32
     - PRDATA
   * - ``apb_ready``
     - out
     - 1
     - PREADY
   * - ``apb_slverr``
     - out
     - 1
     - PSLVERR
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - Core scan chains, west and east. ``scan_out`` is low in the RTL,
       and the chains are stitched after placement
   * - ``scan_apb_in``, ``scan_apb_out``
     - in, out
     - 1 each
     - Scan chain of the ``pclk`` registers. ``scan_apb_out`` is low in
       the RTL, and the chain is stitched after placement

Merger
~~~~~~

Each port's descriptors enter a skid buffer of 2 entries. Its
``desc_ready`` is a registered level, high in a cycle exactly when the
skid buffer holds at most one descriptor at the start of that cycle, and
low while the core is in reset. A descriptor taken from the partition in
cycle *t* is in the skid buffer from cycle *t* + 1, behind any older one.

Each lane has a round-robin arbiter over its four ports and an output
stage of two entries: the lane register, which drives ``lane<j>_valid``
and ``lane<j>_data``, and a spare behind it. In every cycle in which the
spare is empty and a port of the lane has a descriptor in its skid
buffer, the arbiter grants one such port and takes its oldest
descriptor. After granting port *p*, it grants the next port after *p*
in the order 0, 1, 2, 3 that has one. After reset, ports 0 and 4 have
the first grant. In a cycle in which the lane register is empty or
``lane<j>_ready`` is high, the lane register loads the spare if the spare
is full, and otherwise the descriptor granted in that cycle, if any, and
the spare is then empty. In any other cycle a granted descriptor goes to
the spare. ``lane<j>_data`` carries no meaning while ``lane<j>_valid`` is
low.

A descriptor therefore reaches its lane register 2 cycles after it is
taken from the partition when its port is granted at once, and at most 3
grants later under full contention. With the lanes always ready, a
frame's descriptor is on its lane at most 9 cycles after its last beat.
The order of descriptors of one port is kept. The order between ports is
the arbiter's. When a lane is not ready, descriptors wait in its output
stage (2 in all for its four ports), in the skid buffers (2 a port) and
in the partition FIFOs (4 a port). Frames that then find their
partition's FIFO full are dropped as described in `Descriptor`_.

APB
~~~

Targets (``apb_addr[15:12]``) 0 to 7 are the partitions, 8 the top's
own registers, and 9 to 15 answer with PSLVERR at once, with no effect.
A transfer completes when ``apb_ready`` is high in its access phase.

A partition access crosses into the core domain by a four-phase
handshake, as in "Parallel Communications" (section "Strobes, Enables
and Handshakes") and in the bus timing chapter's full handshake (section
"Asynchronous buses and the full handshake"), with the data held stable
before the request. The APB side registers address, direction and write data,
and then raises ``req``. The core side synchronises ``req`` (two
flops), acts on a rising ``req`` only, performs the access over the
register chain, holds the read data and error, and raises ``ack``. The
APB side synchronises ``ack``, completes the transfer with the held
data, and drops ``req``. The core side then drops ``ack``. The core side
exports ``busy``, high from taking a request until ``ack`` falls.

Resets of one domain:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low while a partition access waits or is in flight
     - The APB transfer ends with PSLVERR. The access may have been
       performed or not. After the reset, the partition's registers are
       at their reset values in any case. If the APB side has already
       seen ``ack`` when it sees the core reset, the transfer completes
       normally with its data; if both come in the same cycle, PSLVERR
       wins
   * - Partition access while the core is in reset
     - PSLVERR, with no effect
   * - ``presetn`` low while a partition access is in flight
     - The APB transfer is ended by the reset. The access is performed
       once or not at all. After the reset, a new partition access waits
       until the synchronised ``ack`` and ``busy`` have both been seen low,
       so it can never be completed by the old access's ``ack``
   * - Both resets together
     - Both sides start from reset. The first access after both resets
       end is performed normally

The APB side sees ``rst_n`` 2 to 3 ``pclk`` cycles late, in both
directions. A partition access that starts within that time after
``rst_n`` rises still ends with PSLVERR, and one that starts just after
``rst_n`` falls proceeds and then ends with PSLVERR. A transfer that
starts while the APB side is still in its own reset is answered once
that reset ends.

The core side's record of ``req`` resets high, so a ``req`` that is
already high when ``rst_n`` ends is not taken as new. The APB side's
``ack`` and ``busy`` synchronisers reset high in both flops, so that a
new ``req`` waits until both levels have been sampled low. The held
address, data and read data have no reset.

Top registers (target 8)
~~~~~~~~~~~~~~~~~~~~~~~~

These live in the ``pclk`` domain and answer while the core is in reset.
Bits outside a register's listed fields read as 0, and writing them has
no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``TOP_ID``
     - RO
     - 0x52534954
     - Identification
   * - 0x001
     - ``TOP_STATUS``
     - RO
     - see text
     - [0] core in reset (synchronised ``rst_n`` low), [1] ``req``, [2]
       synchronised ``ack``, [3] synchronised ``busy``
   * - 0x002
     - ``SCRATCH``
     - RW
     - 0
     - Free for software
   * - 0x003
     - ``RESET_EVENTS``
     - W1C
     - 0
     - [0] a core reset was seen since this bit was cleared

Unlisted top addresses give PSLVERR, with read data 0. Writing a
read-only top register does nothing and gives no error. ``SCRATCH`` and
``RESET_EVENTS`` are reset by ``presetn`` alone. ``RESET_EVENTS[0]``
stays set while the core is in reset, so a clear then has no effect.
