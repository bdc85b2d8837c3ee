Register values after a core reset
==================================

A lost reset of ``inject_bit_a`` in ``rsi_regs`` (the assignment
``inject_bit_a <= 6'd0`` in the reset branch removed) passed every test of
CI at commit ``d70eb53``. With it, ``ECC_INJECT`` bit A keeps the value
that the host last wrote over a core reset, although the interface manual
("Partition registers") gives ``ECC_INJECT`` a reset value of 0, and a read
of ``ECC_INJECT`` on the APB pins of ``marten_rsi`` shows it.

Why the tests passed it
-----------------------

- In the bench's runs of the RTL (Verilator) a flop without a reset starts
  at 0, here its reset value, so only a reset that follows a write of
  another value can show a lost reset. At ``d70eb53`` the cases that write ``ECC_INJECT``
  (``ecc``, ``inject_race``, ``short_frames``, ``tables``) hold no reset,
  none reads it before writing it, and the reset of both domains
  between the two cases of a run comes before the second case's first
  write. The cases with resets inside them never wrote ``ECC_INJECT``.
- The four-state check in Icarus, where the same flop would read unknown,
  checked the reset values of the partitions' ``ID`` and ``STATUS``
  only; it read ``CONTROL``, the counts and the event registers after a
  write or traffic had set them, and never read ``ECC_INJECT``.

Added tests
-----------

No RTL was changed.

- ``test=reset_core``: after its two resets in mid-traffic, the case waits
  for quiet, then sets every writable register of port 6 away from its
  reset value: ``COUNTER_CMD`` by a counter read with clear of stream 256,
  ``TABLE_DATA0`` to ``TABLE_DATA3`` by writes, ``TABLE_CMD`` by a write of
  stash entry 1 (every field non-zero), ``CONTROL`` 5, ``TIME_STEP`` 0x2468ACE1
  and ``ECC_INJECT`` 0x7152A (bit A 42, bit B 21, flip A, flip B and the
  octet count). It reads each written register back, applies a core reset
  at its minimum length (64 cycles), waits for ``STATUS.INIT_DONE`` and
  reads all 23 registers of port 6, each of which must give its reset value.
  No frame is sent between the ``ECC_INJECT`` write and the reset, so no
  update takes the flips. The section (``registers_after_reset`` in
  ``model/gen_cases.py``) draws nothing from the case's random generator,
  and the rest of ``tests/cases/reset_core.txt`` is unchanged. At the reset
  the model holds 73 in ``FRAMES_OUT`` and ``MISSES`` of port 6 and zero in
  its counts, so the result registers (``FRAMES_LO`` to ``COUNTER_STATUS``)
  and the other five event registers hold 0 before the reset as after it:
  their resets are read but not shown by this section.
- The four-state check (``tests/xcheck/marten_rsi_xcheck.sv``, ``make
  xcheck``) reads the same 23 registers of port 6 after its reset and
  needs each at its reset value with no unknown bit.

Seen to fail
------------

A probe in scratch copies of the repository (not committed) removed one
reset assignment of ``rsi_regs`` at a time and ran ``signoff run
signoff/marten_rsi.toml -j 2 --only design,bench`` and ``scripts/xcheck.sh
--files`` on each, with the cases and the four-state check of ``d70eb53``
(old) and of this change (new). With no assignment removed all four runs
passed.

.. list-table::
   :header-rows: 1

   * - Reset removed
     - Register
     - Bench, old
     - Four-state, old
     - Bench, new
     - Four-state, new
   * - ``miss_queue``
     - ``CONTROL``
     - fail
     - fail
     - fail
     - fail
   * - ``time_step``
     - ``TIME_STEP``
     - fail
     - fail
     - fail
     - fail
   * - ``table_write``, ``table_target``, ``table_index`` (three runs)
     - ``TABLE_CMD``
     - pass
     - pass
     - fail
     - fail
   * - ``counter_clear``, ``counter_stream`` (two runs)
     - ``COUNTER_CMD``
     - pass
     - pass
     - fail
     - fail
   * - ``inject_flip_a``, ``inject_flip_b``, ``inject_bit_a``,
       ``inject_bit_b``, ``inject_octets`` (five runs)
     - ``ECC_INJECT``
     - pass
     - pass
     - fail
     - fail
   * - ``inject_written``
     - none (history of ``ECC_INJECT`` writes)
     - pass
     - pass
     - pass
     - pass

For ``inject_bit_a`` the new bench fails in ``test=reset_core``:

.. code-block:: text

   fail run/test=reset_core: BENCH FAIL: read of target 6 register 00f: got 0000002a expected 00000000 (mask 00073f3f) (cycle 22978, time 25735000)

and the four-state check fails on the same read:

.. code-block:: text

   XCHECK X: apb_rdata of a read of target 6 register 0x00f at 2025.00 ns
   XCHECK ERROR: read of target 6 register 0x00f gave 0x000000Xx error 0, expected 0x00000000 error 0 at 2025.00 ns
   XCHECK FAIL: 1 unknown, 1 other errors

The lost reset of ``inject_written`` is not shown by any test, and by a
reading of the RTL (not a proof) no output can show it. The two flops only
hold back the clearing of flip A and flip B by an update in the two cycles
after an ``ECC_INJECT`` write. Without their reset they keep their value
through a core reset and have shifted in zeros two cycles after ``rst_n``
rises. In those two cycles the flips are 0 from their own reset, and no
host access can set them, since ``init_active`` is 1 from the reset for
256 cycles and holds every access back (``start`` in ``rsi_regs``). A
clear that the stale history holds back would clear flips that are
already 0.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - CI dry run
     - ``.ci/run`` on a clean clone of ``be98791`` under an empty
       environment
     - ``ci: 8 passed, 0 failed`` in 7 min 26 s; top bench 16 of 16,
       coverage 851 of 851 lines and 295 of 295 branches, mutants 30 of
       30 and 20 of 20; four-state check PASS with 62 APB transfers
   * - S54, S55
     - ``make -j2 signoff`` at ``be98791`` with an empty build (2 h 12 min
       on 15 cores, exit 0)
     - Both levels rebuilt from the committed files; S54 ``rsi_port``
       SIGNOFF PASS, 28 passed (bench 15 of 15, gatesim 24 of 24 with
       ``test=reset_core`` passing on the synthesised and final netlists
       from three random starts and all ones, mutants 30 of 30 and 20 of
       20, lines 675 of 675, branches 225 of 225); S55 ``marten_rsi``
       SIGNOFF PASS, 29 passed (bench 16 of 16, mutants 30 of 30 and 20 of
       20, lines 851 of 851, branches 295 of 295). Every figure equals
       S49's and S51's, ``runs/signoff.csv`` came out unchanged, every own
       check passed, and the hand-off set (GDS, netlists and SPEF among its
       88 files) equals ``handoff/manifest.csv`` by content

Still open
----------

- The resets of the counter result registers (``FRAMES_LO`` to
  ``COUNTER_STATUS``) and of ``RUNT_DROPS``, ``FIFO_DROPS``, ``ABORTS``,
  ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` are read after the reset in
  ``test=reset_core`` but held 0 before it, so the bench would pass a lost
  reset of any of them. The four-state check reads each after its reset,
  where such a flop starts unknown in Icarus; no probe was run for these.
- The lost reset of ``inject_written`` is left with the reasoning above.
