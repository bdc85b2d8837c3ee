Destination-table races and the pclk start phase
================================================

Two weaknesses of the release 1.0 bench are fixed here, in the bench, the
model, the case generator and the interface manual. The RTL is unchanged
from release 1.0.

Destination-table writes
------------------------

A frame's destination address and VID are held from beat 0 and compared
with every destination entry in every cycle, and the match and tag are
registered (``rsi_dest_table``). The keys take them once, when beat 2
leaves the input register, to decide whether the IP key is formed and to
build it (``rsi_keys``). The match that they take was therefore made in the
cycle of beat 2 at the pins (*b*), two cycles before the IP key reads the
stream table. A host write of an entry is performed in the cycle after
``TABLE_CMD`` reaches the lookup, like a stash write, and never waits for
probes (``rsi_lookup``, ``dest_write``). It updates valid, address, VID and
tag in one register load, so no frame can see part of an entry.

For a write that lands at the end of cycle *c*, the frame sees it when *c*
is *b* - 1 or earlier. In the same cycle as the read (*c* = *b*) and one
cycle after it (*c* = *b* + 1) the frame takes the old entry, although its
IP key reads the stream table after the write. A host can work with this
rule, since each frame takes one whole state of the table. The interface manual gives it in "Table operations", with the order
in which the host adds and removes an IP stream. The model reads the
destination table through a view of its own (``destination_cycle`` in
``model/rsi_model.py``), and the case writer gives each racing frame the
old and the new outcome with the landing cycles of each.

The rule was confirmed on the partition alone by a directed simulation in
a scratch folder (not committed, since the bench rules forbid reaching
into the design). It set a destination entry valid at a known cycle and
sent one frame with its beat 2 at each offset from the landing, without
idle cycles and with 1 and 2 idle cycles before beats 1 and 2:

.. code-block:: text

   gaps 0 0: write lands at the end of cycle 603, beat 2 in cycle 602 (b - c = -1): ip key 0
   gaps 0 0: write lands at the end of cycle 688, beat 2 in cycle 688 (b - c = 0): ip key 0
   gaps 0 0: write lands at the end of cycle 773, beat 2 in cycle 774 (b - c = 1): ip key 1
   gaps 1 2: write lands at the end of cycle 1215, beat 2 in cycle 1214 (b - c = -1): ip key 0
   gaps 1 2: write lands at the end of cycle 1303, beat 2 in cycle 1303 (b - c = 0): ip key 0
   gaps 1 2: write lands at the end of cycle 1391, beat 2 in cycle 1392 (b - c = 1): ip key 1

``test=tables`` now races eight destination writes after the sixteen
stream-table writes. Entry 3 turns between two tags, invalid and another
VID, and entry 1 then covers it, so that every write changes the stream, the
key type or whether the IP key is formed. 174 error frames of one flow run
under the writes, with 0 to 5 idle cycles before beat 2. Every outcome
hits, so the miss count is the model's whatever the landing. The sweep
draws from a random generator of its own, so the rest of the run keeps
its draws, and only ``FRAMES_OUT`` of port 6 changes in the rest of the
case.

.. code-block:: text

   534 frames raced table writes, 5 of them saw a write between two of their probes
   24 table writes, each placed within 9 cycles by its transfer and frames

pclk start phase
----------------

The ``pclk`` process read ``pclk_phase_ns`` at time 0, before the case
interpreter had drawn it from the seed, so every run started ``pclk`` at
0 ns. A scratch copy of the release 1.0 bench that prints both times
(built with Verilator on the RTL, ``test=reset_both``) shows it for
seeds 1 and 2:

.. code-block:: text

   phase drawn 4.97 ns at 0.000 ns
   pclk starts at 0.000 ns
   phase drawn 9.77 ns at 0.000 ns
   pclk starts at 0.000 ns

The clock now waits until the phase is drawn and prints the time at which
it starts. With the bench binary of S37, run from the root as
``build/so/rsi_port/bench/obj/bench +test=tables +seed=N +period_ns=1.12``,
two seeds start in different phases and both pass:

.. code-block:: text

   pclk starts at 4.970 ns, first rises at 9.970 ns (seed 1)
   534 frames raced table writes, 5 of them saw a write between two of their probes
   24 table writes, each placed within 9 cycles by its transfer and frames
   133353 clk cycles, 1957 latency samples, largest latency 9, 0 frames resolved at a full FIFO while it offered one
   BENCH PASS

   pclk starts at 9.770 ns, first rises at 14.770 ns (seed 2)
   534 frames raced table writes, 5 of them saw a write between two of their probes
   24 table writes, each placed within 9 cycles by its transfer and frames
   133348 clk cycles, 1957 latency samples, largest latency 9, 0 frames resolved at a full FIFO while it offered one
   BENCH PASS

All twelve runs also pass with seed 2 (start at 9.77 ns) and seed 3
(2.21 ns). ``signoff`` gives no run a seed, so every run of S37 and S38
starts ``pclk`` at 4.97 ns. The phase still drifts through every value
within a run, since 10 ns is not a multiple of 1.12 ns.

Checks on bad inputs
--------------------

Two scratch copies of the model wrote ``tests/cases/tables.txt`` into a
scratch folder, and the bench binary ran on each. The first expects every
racing frame to take the new entry, and the bench fails on the first frame
that took the old one:

.. code-block:: text

   BENCH FAIL: frame of cycle 38150 racing table write 16: stream 311 queue 7 length 64 hit 1
   type 3 error 1 vid 2230 pcp 7 ethertype 0800 ip 1 ... is none of its outcomes

The second moves the destination read to the IP key's read (*b* + 2),
the rule that "a key that reads in a later cycle sees it" would suggest.
The bench passes on it. Each frame reads the table once and all frames of
a port read it in the order of their starts, so a read moved by a fixed
number of cycles only moves the landing cycle that the frames agree on,
and the bench cannot see when a command reaches a partition. The top's
bench therefore holds each frame to one whole entry and all frames to one
landing, and the directed simulation above is what fixes the cycle.

Runs
----

S36 is ``signoff run signoff/rsi_port.toml --only lock,design,bench -j 3``
on the release 1.0 bench, S37 the same on this bench, and S38 ``signoff
run signoff/marten_rsi.toml --only lock,design,bench,coverage,mutants -j
3`` on this bench. S39 is ``signoff run signoff/rsi_port.toml --only
lock,design,mutants -j 3`` on this bench. All give SIGNOFF PARTIAL with
every group that ran passing. The machine carried other work (load
average about 10 on 15 cores during S37), so the simulation times vary by
a few seconds between runs of the same bench. The cases grew by 4,424 clk
cycles, about 0.5% of the twelve runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 bench
     - This bench
   * - ``pclk`` start, seed 1
     - 0 ns
     - 4.97 ns
   * - ``test=tables``
     - 128,929 clk cycles, 360 racing frames, 16 writes
     - 133,353 clk cycles, 534 racing frames, 24 writes
   * - bench simulation, ``rsi_port``
     - 32.2 s (S36)
     - 36.5 s (S37)
   * - bench simulation, ``marten_rsi``
     - 34.9 s (S29)
     - 35.7 s (S38)
   * - line and branch coverage, ``marten_rsi``
     - 100% of 846 and 293 (S29)
     - 100% of 846 and 293 (S38)
   * - mutants, ``marten_rsi``
     - 30 of 30, control 20 of 20 (S29)
     - 30 of 30, control 20 of 20 (S38)
   * - mutants, ``rsi_port``
     - 30 of 30, control 20 of 20 (S28)
     - 30 of 30 (1 proved equivalent), control 20 of 20 (S39), by the design's own bench alone

Not run here: the gate-level runs and the rest of sign-off, which
``--only`` leaves out. The partition's FIFO bench is unchanged and ran
only within S39.
