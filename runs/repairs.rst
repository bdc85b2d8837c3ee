Two partition repairs, both levels laid out again
=================================================

Two defects of ``rsi_port``, present in releases 1.0 and 1.1, showed at
the partition's pins with ``STASH_ENTRIES`` at 2 and at 8. Both are
repaired in the RTL, each has a bench case that fails on the old RTL and
passes on the new, and both levels went through the flow again from
synthesis (P12, T18) and were signed off (S49, S50). Release 1.1's
change (error frames take ``CONTROL.MISS_QUEUE``) is part of the RTL now,
so the ECO flow in ``flow/eco/``, its patch ``eco/error_queue.patch`` and
the two ECO configurations stay in the tree, outside the build and CI;
they run at commit ``4792971``.

A one-beat runt after a long frame
----------------------------------

A frame of 1,024 beats or more sets ``frame_long`` in ``rsi_parser``
when ``beat_count`` saturates. The flag was cleared only at the edge that
ends a start beat, but the runt and reported-length terms read it in that
same cycle. A frame whose start beat is also its last beat therefore took
the previous frame's flag: a one-beat runt of 1 to 16 bytes after a long
frame (ended or cut off) came out as a 16,383-byte descriptor of its
stream, counted in ``FRAMES_OUT`` and the stream's counts instead of
``RUNT_DROPS``. ``frame_long`` has no reset, so a core reset between the
two frames changed nothing, and power-up could leave the flag set.

The repair reads the flag as ``frame_long & ~start_opens`` in both terms.
The flag belongs to the open frame, and every frame opens with a start
beat, so its value at power-up no longer matters and it keeps no reset.
The other per-frame state that the start beat renews was read for the
same hazard: ``length_sum`` and ``frame_error`` already select the start
beat's own values, ``beat_second`` and ``beat_third`` exclude start
beats, and in ``rsi_lookup`` the first probe's compare ignores the
previous frame's ``best_hit``.

An ``ECC_INJECT`` write lost to an update
-----------------------------------------

``rsi_counters`` copies ``ECC_INJECT`` into its pattern register and the
pattern's decode through two register stages. ``rsi_regs`` cleared the
flips on ``inject_taken`` unless the register was written in that same
cycle, so an update that took the previous flips in either of the two
cycles after a write used the old pattern and then cleared the new flips.
With flip A on bit 22 waiting and a 64-byte frame of stream S, a write of
``0x32322`` whose request reached the partition 2 or 3 cycles after S
resolved left S with bit 22 and ``ECC_INJECT`` reading ``0x02322``, an
outcome that no order of the two events gives.

``rsi_regs`` now keeps the flips when the take comes in either of the two
cycles after an ``ECC_INJECT`` write (two flops of write history), so
such an update counts as coming before the write, and the write's flips
wait for the next update or clear. The same pattern, a register cleared
when a unit takes a copy that a later write has made stale, was looked
for in both levels' registers; the injection flips are the only register
that a unit's take clears.

Tests
-----

``signoff`` allows at most 12 bench runs and both levels had 12, so a
run may now name two cases, played with a reset of both domains between
them. The new cases run beside ``short_frames`` and ``ecc``.

``runts_after_long`` (seed 13): on every port, frames of 1,024 beats or
more ending at 16,384 bytes, at 16,369 to 16,383, beyond the limit, or
cut off by the runt's start beat, each followed after 1 to 60 cycles by a
one-beat runt of the same stream and two 64-byte frames; a core reset
between a long frame and a runt; and a runt as the first frame after the
initialiser. Event and stream counts are checked exactly.

``inject_race`` (seed 14): on ports 0 and 7, with flip A on bit 22 held,
a write of a double flip and a frame of an even or odd stream stepped 22
cycles across each other. A second frame of the stream updates it after
the write is done, so the write first poisons the count at the first
update, the update first corrects bit 22 and poisons it at the second,
and a lost write leaves it clean. One "either" read an attempt accepts
the two legal results from forked model states, and ``KY 3`` requires
each order at least three times, so a sweep that stops crossing the
meeting fails.

Both cases on release 1.1's parser and registers (the bench built as
``signoff`` builds it, Verilator, seed 1):

.. code-block:: text

   BENCH FAIL: lane 0 valid with port 0: stream 16 queue 7 length 16383 hit 1 type 3 error 0
     vid 1243 pcp 2 ethertype 0800 ip 0 time 16042133399515551633, expected no descriptor
     (cycle 14884, time 16671000)
   BENCH FAIL: counter read port 0 stream 56: got 00000002 00000000 0000008c 00000000 00000000,
     expected 00000001 0000000c 0000008c 00000000 00000002 or 00000002 0000000c 0000008c 00000000
     00000002 (cycle 6201, time 6945000)

On the repaired RTL both pass, ``inject_race`` with 13 and 9 reads of
the two orders on port 0 and 6 and 16 on port 7; with seeds 1 to 16,
which move the ``pclk`` phase, all 16 failed before and passed after. The
power-up part of ``runts_after_long`` fails on the old RTL only from a
non-zero start state (Verilator ``+verilator+rand+reset+2``, seeds 1 to
3); the core-reset part and each long-frame kind fail alone.
``signoff run signoff/marten_rsi.toml --only
lock,design,bench,coverage,mutants`` on the repaired RTL: bench 16 of 16,
lines 851 of 851, branches 295 of 295, mutants 30 of 30 and 20 of 20 (one
drawn on the repaired line of ``rsi_regs``, caught by ``ecc,inject_race``).

``inject_race`` holds each attempt to one of the two orders but cannot
hold the window itself, since the bench cannot place a host request at a
chosen partition cycle; the write reaches port 0 about 27 cycles and port
7 about 33 cycles after the bench issues it.

Layout (P12, T18)
-----------------

The partition went through the flow from synthesis with the committed
settings, 8 threads (P12, 59 min to its views): 25,948 cells after
synthesis (25,988 in release 1.0), setup +28.7 ps and hold +11.8 ps (FF)
at global route, no routing violation. Its sign-off run S49 gave SIGNOFF
PASS (below). The top was synthesised and placed on P12's placed
abstract while the partition was routed, and took P12's views from the
clock tree on (T18).

T18's final stage stopped as its threshold-voltage list is meant to when
the route is not the one it was made for:

.. code-block:: text

   Error: final_report.tcl, 5 eco_vt: no instance u_merger/u_lane0/place5091

ECO on T18
~~~~~~~~~~

The final stage was run with an empty list, and ``signoff run
signoff/marten_rsi.toml --only slack,electrical,clocks`` on that database
gave two misses:

.. code-block:: text

   fail output_setup/func/SS: -0.00933 ns (at least 0), u_port7/scan_out[1] to scan_out[1]
   fail slew/func/SS: 7 pins over; worst output1339/Y 0.3338 ns (at most 0.32), output1338/Y 0.3324 ns
   pass hold/func/FF: 0.00325 ns (at least 0), u_chain_ends/centre_request_fields[16]$_DFF_P_/QN
     to u_merger/u_skid1/head_data[106]$_DFF_P_/SI

The same kind as on T17: ``scan_out``'s output delay counts from the
register nearest the top's mean arrival, and six ``lane0_data`` output
buffers (BUFx2, LVT) drive their ports slowly. Candidate lists were
timed in scratch OpenROAD sessions on that database with the sign-off
extraction's SPEF and the sign-off SDC, one corner and mode a session
(worst setup at SS func, worst hold at SS and FF func):

.. list-table::
   :header-rows: 1

   * - Swaps
     - Setup SS
     - Hold SS
     - Hold FF
   * - none
     - -9.33 (``scan_out[1]``)
     - +18.17
     - +3.25
   * - output buffers to SLVT, ``scan_lockup_1_3`` to LVT, eight ``clk_top_root_*`` to RVT
     - -0.53
     - +15.08
     - +2.55
   * - and eight ``clk_top_feed_*`` to RVT
     - +20.18
     - -0.42 (``u_skid5/tail_data[45]`` from the partition)
     - +0.70
   * - and eight ``clk_top_feed_*`` to LVT instead
     - +7.29
     - +10.54
     - +1.85
   * - and ``centre_request_fields[16]`` to RVT
     - +7.29
     - +10.54
     - +4.33

The last row, 24 swaps, is the list in ``flow/marten_rsi/eco_vt.tcl``; no
slew or capacitance was over its limit in those sessions.

Sign-off (S49, S50, S51)
------------------------

``make -j2 signoff`` ran the partition's sign-off beside the top's final
stage and views, then the top's. S49 (``rsi_port``, ``-j 6 --record``):
SIGNOFF PASS, 28 passed, the same figures as the partition's first run
after P12.

S50 (``marten_rsi``, ``-j 12 --record``) passed every check but one:

.. code-block:: text

   ERROR ir           1 of 2 items passed, 302 s
           error drop/VSS: power.sources: ['M9', 1106.932, 7.64] lies on no wire of VSS

P12's die is 0.43 um narrower than release 1.0's partition, so the top's
strip is 3.5 um narrower, and the VSS grid's easternmost column (three
straps at x = 1,106.9 to 1,112.9 um in T17m) now lies beyond the end of
the M8 straps and is not built. The feed points in the configuration
were written by ``make bump-sources`` from T17m's database. They were
written again from T18e's (990 VDD points as before, 1,320 VSS points in
place of 1,356, none added), and the top's run was repeated as S51.

S51 (``signoff run signoff/marten_rsi.toml -j 10 --record --out
build/signoff-s51``, 08:11 to 08:38, drc 26 min) is the top's run of
record:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 433 s
           drop/VDD 1.4184 % (at most 2), 9.93 mV at u_port1 (212.736, 85.32)
           drop/VSS 1.2924 % (at most 2), 9.05 mV at u_port7 (1038.82, 85.317)
   PASS  drc          3 of 3 items passed, 1589 s
   figures: ... cell_area_um2=2904.6 wire_length_um=3.6224e+05 power_mw=158.42
            setup_slack_ns=0.006401 hold_slack_ns=0.004333 ...
   SIGNOFF PASS marten_rsi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup is ``scan_out[1]`` at SS (+6.4 ps), the worst hold the
shift hop from ``u_chain_ends/centre_request_fields[6]`` into
``u_merger/u_skid1/head_data[121]`` at FF (+4.3 ps); the worst setup
between registers is +28.8 ps, from ``u_skid7`` into lane 1.

Own checks
----------

On the same databases, with S49 and S51 as the sign-off runs (the make
chain's scan shift and four-state check ran beside S50 on the same
layouts; the rest ran again on S51):

.. code-block:: text

   SCAN SHIFT PASS: rsi_port, 4 chains (1,252, 1,252, 1,252, 1,250 flops)
   SCAN SHIFT PASS: marten_rsi, 5 chains (10,711, 10,709, 10,709, 10,690 and 125 flops)
   XCHECK PASS
   check_targets: PASS   utilisation 52.1% (10,252.9 of 19,686.0 um2), channels 12.000 um,
                         SLVT 2.68% / 0.79% / 2.52% flat, hold buffers 6.31% / 5.53% / 6.25% flat
   clock_report slow func: insertion 529.5 ps, skew 69.0 ps, tap spread 5.5 ps: PASS
   clock_report slow shift: insertion 511.1 ps, skew 48.7 ps: PASS
   clock_report fast func: insertion 376.0 ps, skew 68.3 ps, tap spread 3.5 ps: PASS
   flat_timing slow func: setup +5.6 ps (scan_out[1]), hold +11.5 ps: PASS
   flat_timing fast func: setup +91.2 ps, hold +4.3 ps: PASS
   flat_timing slow shift: setup +920.2 ps, hold +38.8 ps: PASS
   flat_timing fast shift: hold +12.9 ps: PASS
   flat ir: VDD 0.500 %, VSS 1.121 % at 123.254 mW: PASS
   handoff budgets check: PASS
   handoff pins check: PASS   (handoff/*_pins.csv written again from T18e and P12)
   handoff manifest check: PASS   (handoff/manifest.csv, 88 files, written again from S49, S51)

The pin files and the manifest were written again because the layouts
changed: the first ``make handoff-check`` on these layouts failed both,
as it should, on every pin east of ``u_port0``'s west edge and on every
file of the set.

Clean clone (S52, S53)
----------------------

A clean clone of ``01e647e`` inside the project's folder, with an empty
build folder under ``/var/cache``, under an empty environment (``env -i``
with ``PATH`` and an empty ``HOME``):

.. code-block:: text

   make -j2 signoff          16:04 to 18:43 (2 h 39 min), exit 0
   partition   synthesis 16:05, views 17:00; S52 signoff run signoff/rsi_port.toml -j 6 --record 17:01 to 17:20
   top         synthesis 16:12, tree 17:11, detailed route 17:45, views 17:53
               (eco_vt: 24 cells swapped to another threshold voltage)
   S53         signoff run signoff/marten_rsi.toml -j 12 --record 17:54 to 18:20 (drc 1590 s)
   own checks  scan shift and four-state check beside S53; targets, flat timing, flat IR,
               hand-off checks 18:20 to 18:43

   S52: PASS lock 2 of 2; SIGNOFF PASS rsi_port: 28 passed
   S53: PASS lock 2 of 2; SIGNOFF PASS marten_rsi: 29 passed
   SCAN SHIFT PASS (both levels), XCHECK PASS, check_targets PASS, clock reports and
   flat timing PASS (setup +5.6 ps SS, hold +4.3 ps FF), flat ir PASS at 123.254 mW,
   handoff budgets, pins and manifest checks PASS

Both final netlists are byte for byte those of P12 and T18e, S52's and
S53's figures equal S49's and S51's, and their ``--record`` left
``runs/signoff.csv`` unchanged.

What was not done
-----------------

- No run with the release bars (``--release``) was made of this state.
- ``inject_race`` does not pin the window of the interface manual
  ("Counter operations") to the cycle (see "Tests").
