Marten-RSI design review
========================

The plan was checked against the requirements before design work by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each row gives a case that
failed, its severity, the change made and the bench run or report that
covers it. Cases 1 to 10 were found in the first pass and cases 11 to 13
in a second pass over the revised plan. A serious case gives a wrong
result or misses a target in normal use, and a minor one is a fault in a
rule, a figure or a budget.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Every frame resolved at *s* + 6 and left the partition at *s* + 8,
       so a 1-beat frame took 8 + 2 + 3 = 13 cycles to its lane under
       round-robin contention (2 beats 12, 3 beats 11), and a 4-beat frame
       exactly 10, with no margin.
     - serious
     - Frames under 64 bytes are dropped and counted, with no descriptor
       and no stream count. The descriptor FIFO's output register is
       loaded directly when the FIFO is empty, so a descriptor leaves the
       partition at most 4 cycles after the last beat and reaches its
       lane within 9.
     - bench run test=runts_after_long,short_frames, and ``FIGURE max_latency_cycles`` of
       bench run test=workload
   * - 2
     - The probes were fixed to the start beat, but the MAC may leave idle
       cycles inside a frame. With beats at *s*, *s* + 1 and *s* + 3, the
       IP key was hashed at *s* + 3 from a beat-2 register that still held
       the previous frame, so the frame got a false hit or a miss and the
       wrong stream was counted.
     - serious
     - Each probe follows the beat that completes its key. The null and
       source keys are probed 2 and 3 cycles after beat 0, the IP key 2
       cycles after beat 2, and the result is resolved 2 cycles after the
       last probe. The next frame's probes cannot overlap, because it
       starts after this frame's last beat.
     - bench run test=idle_beats
   * - 3
     - The counter bypass covered only the stages in flight. With 5 cycles
       from read to write and reads 2 apart, an update that reads 4 cycles
       after another of the same stream reads stale data, and the other
       has left the pipeline when it adds. A host clear read at 10 and
       written at 15 was undone by an update read at 14 that wrote N + 1
       at 19.
     - serious
     - Each half keeps its last two written stream IDs and sums for two
       cycles after the write, and the bypass selects the youngest match
       among the stages and held writes that lie between an update's read
       and its add. The loop still closes in one cycle.
     - bench run test=counter_bypass, and mutants on the bypass select
   * - 4
     - A reset of one clock domain in mid-handshake. ``rst_n`` while
       ``ack`` was high cleared the read data before the APB side saw
       ``ack``, so PRDATA came back zero with no error. ``presetn`` while
       the core was still busy let a new ``req`` rise, and the old
       transfer's ``ack`` completed the new one.
     - serious
     - The held address, data and read data have no reset. The core acts
       only on a rising ``req``, and its record of ``req`` resets high. The
       core exports ``busy``, and after either reset the APB side raises
       ``req`` only when the synchronised ``ack`` and ``busy`` are both low.
       A transfer that meets the core in reset ends with PSLVERR, and
       ``rst_n`` is held long enough for the APB side to see it.
     - bench runs test=reset_core, test=reset_apb and test=reset_both
   * - 5
     - Non-first IPv4 fragments (IHL 5, protocol 17) formed an IP key from
       payload bytes, so the fragments of one datagram went to two queues
       and the stream's counts missed some of them.
     - serious
     - The IP key is formed only for unfragmented IPv4 (MF 0, offset 0).
       Every fragment resolves by its null or source key.
     - bench run test=fragments
   * - 6
     - ``rsi_init`` wrote every SRAM for 256 cycles while frames probed
       the same ports and the host wrote entries, so a probe or an
       initialising write was lost, and a host write could be overwritten
       with an empty entry.
     - serious
     - The initialiser owns every SRAM port for its 256 cycles. Frames that
       start before it ends are ignored as in reset, and host accesses
       wait for it.
     - bench run test=init_traffic
   * - 7
     - Lane 0 serves ports 0 to 3 and lane 1 ports 4 to 7, so the top bit
       of a 3-bit port field added by the merger was constant on each
       lane, although no bit may be tied off.
     - minor
     - The partition drives 126 bits, the merger adds the 2-bit port
       within the lane, and the lane gives the third bit.
     - signoff structure check on the top netlist (no constant output)
   * - 8
     - The clock budgets gave 300 ps to the tap and 250 ps in the partition
       as 600 ps in all, which is 550 ps, and left open what the top's own
       tree is balanced to.
     - minor
     - 550 ps is the design figure, with 50 ps of margin under the 600 ps
       limit. The top's tree is balanced to the partitions' measured mean
       register latency.
     - the project's insertion, skew and tap-spread report from the
       routed, extracted design at both corners
   * - 9
     - Setting ``STASH_ENTRIES`` to bring the partition nearest 25,000
       cells can look like logic added to reach a size.
     - minor
     - None to the rule, because the stash is planned at 4 entries and 2
       to 8 are allowed after trial synthesis. The design manual states
       what the size means for insertion failures and for the stash
       compare's timing.
     - runs P2 and S2: 27,165 cells at 4 entries and 25,881 at 2, so 2
       was chosen
   * - 10
     - The partition's IR check feeds every M5 strap ideally and the top's
       check stops at those straps, so the drop along the straps between
       the top's via stacks was counted at neither level (about 0.6% with
       M8 straps 25 um apart). The bump grid was also unclear about each
       rail's pitch.
     - minor
     - The top's M8 pitch over the partitions is set from that drop. VDD
       and VSS bumps each sit on their own 50 um grid, offset by 25 um,
       fed as points under 16 um pads. One flat static analysis of both
       grids confirms the 3% total.
     - the project's flat IR analysis with the bump sources, beside the
       signoff IR check at each level
   * - 11
     - A double error in a stored count. The next update's read-modify-write
       added to the uncorrected data and encoded the sum with valid check
       bits, so the word became a valid wrong count, and later reads
       showed no error.
     - serious
     - A word read with an uncorrectable error is poisoned. It is written
       back with its stored data and the correct check bits XOR ``0x03``,
       which always decode as uncorrectable, and updates do not add to it
       until the host clears it. The poison state is carried through the
       bypass and shown in ``COUNTER_STATUS``.
     - bench run test=ecc,inject_race
   * - 12
     - After ``presetn`` alone, the APB side's ``ack`` and ``busy``
       synchronisers reset low. A new write then raised ``req`` at once
       while the core was still finishing the old access (one waiting for
       the initialiser, for example). The old access's ``ack`` completed
       the new write, which was never performed.
     - serious
     - Both flops of both synchronisers reset high, so a new ``req`` waits
       until both levels have been sampled low.
     - bench run test=reset_apb
   * - 13
     - The IP key left out the destination MAC, which IP stream
       identification compares. Two streams that differed only in
       destination MAC shared one entry, so they were steered to one queue
       and counted together.
     - serious
     - The host writes a destination table of DMAC and VID pairs. An IP
       candidate forms an IP key only when its DMAC and VID match an
       entry, and the entry's 12-bit tag replaces the VID in the IP key.
     - bench run test=tables
