Sign-off on the corrected SRAM power
====================================

The specification's limits changed in two places. The partition's
``power.macro_mw`` now adds 0.1 mW to each ``fakeram_256x128`` way and
nothing to the ``fakeram_256x64`` banks, since ``signoff`` adds that figure
to each instance's Liberty power and the former 1.5 and 2.5 mW counted every
SRAM twice. Both levels also have a goal on ``die_area_um2`` (20,500 um2 for
``rsi_port``, 200,500 um2 for ``marten_rsi``). No layout changed for this
record: the partition is P11c and the top T17m.

Stage keys
----------

The floorplan keys of both levels hashed the whole limits file, so the new
goal and power figure would have rebuilt both levels from the floorplan,
although no stage reads them. The SDCs read only the ``[[timing.*]]``
tables. ``flow/common/limits_key.tcl`` prints those tables, and the keys now
hash its output, so that a goal or a power limit redoes no stage. Make stops
on a limits file without such tables (tried on an empty file). The tables
of the old and new limits files print the same at both levels. The stamps
of the working build were renamed to the new keys once, after that
comparison; a clean checkout builds every stage afresh.

SRAM power
----------

S25 is ``signoff run signoff/rsi_port.toml -j 6`` on P11c with the new
limits, without ``--record``. Every check passed except ``record``, which
compared the new power with the figure recorded under the old limits:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 19.429, recorded as 30.229 (within 0.605)

The power check's instance table (``power/instances.tsv``, workload run,
TT) gives each SRAM its Liberty power, to which the limits add 0.1 mW a
way. Every instance counts at least the specification's figure, so the
locked ``macro_mw`` does not misstate the requirement. These figures rest
on the fakeram models and are estimates.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Liberty power (mW)
     - Counted (mW)
     - Specification (mW)
   * - ``u_counters/u_bank0/u_ram``
     - 256x64
     - 2.531
     - 2.531
     - 1.5
   * - ``u_counters/u_bank1/u_ram``
     - 256x64
     - 2.531
     - 2.531
     - 1.5
   * - ``u_counters/u_bank2/u_ram``
     - 256x64
     - 2.531
     - 2.531
     - 1.5
   * - ``u_counters/u_bank3/u_ram``
     - 256x64
     - 2.531
     - 2.531
     - 1.5
   * - ``u_lookup/u_way0/u_ram``
     - 256x128
     - 2.534
     - 2.634
     - 2.5
   * - ``u_lookup/u_way1/u_ram``
     - 256x128
     - 2.536
     - 2.636
     - 2.5

Of each macro's Liberty power, 2.402 mW is the clock pin's internal power
and 0.129 mW leakage; the switching power of its pins is below 5 uW.

Top IR drop
-----------

S25t is ``signoff run signoff/marten_rsi.toml --only power,ir -j 8`` on
T17m with S25. Each partition now counts with 19.43 mW instead of
30.23 mW, and the top's power is 159.2 mW (245.6 mW in S24):

.. code-block:: text

   PASS  ir   drop/VDD  1.4236 % (at most 2), 9.97 mV at u_port1 (213.168, 85.32)
              drop/VSS  1.2276 % (at most 2), 8.59 mV at u_port3 (489.264, 85.317)
           note: nothing fails under the pending row marten_rsi:ir:drop/VDD in signoff 1.6d:
                 remove the row if its fault is mended

The worst VDD node is still ``u_port1``'s row of feed nodes midway between
two VDD bump columns, and its drop fell with the partition's current (2.21%
at 30.23 mW, 1.42% at 19.43 mW). The pending row was removed, so
``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - S24 (old limits)
     - S25t (new limits)
   * - partition power
     - 30.23 mW
     - 19.43 mW
   * - top power
     - 245.6 mW
     - 159.2 mW
   * - drop/VDD
     - 2.21% (fail, pending)
     - 1.42% (pass)
   * - drop/VSS
     - 1.91%
     - 1.23%

Bench
-----

The top's bench took any descriptor lost under lane backpressure for a
legal FIFO drop, so the partition's control mutant 103 (``output_free``
stuck at 0 in the descriptor FIFO's accept) was caught only by the FIFO
bench, which does not count at a release. The bench now models each
partition's descriptor FIFO, the merger's skid buffers and each lane's
output stage as the interface manual gives them ("Descriptor" and
"Merger"), stepped from the lane pins and each frame's resolve cycle (last
beat + 3). It predicts every drop and checks every lane beat in its cycle.
With the mutant, a frame that resolves at a full FIFO in the cycle in which
the FIFO hands one on is dropped, and the port's next lane beat differs
from the prediction. ``test=drops_aborts`` makes 63 such frames and fails
below 20.

.. code-block:: text

   mutant 103 in a scratch copy of the RTL:
     drops_aborts: lane 0 valid 1, expected port 1 ... (cycle 11568)
   signoff run (configuration without the extra bench, same name and draw) --only mutants:
     all 30 of 30 (1 proved equivalent), control 20 of 20, 103 caught by test=drops_aborts

Two partition mutants survived intermediate cases on the way (6 and 23,
both in the ECC path); the injection sweep was changed, not the draw, and
both are caught. Table writes that land among a frame's key reads are now
settled in the interface manual ("Table operations": each key reads in a
cycle of its own, and each key takes the table as it stood at its read),
taken into the model with a view a key, and raced in ``test=tables``
(16 writes against 360 error frames; 5 frames saw a write between two of
their reads). The 32-bit event counts cannot be preset, so their wrap is
not tested. Cases were thinned (1,121k to 954k clk cycles over the twelve
runs, mostly fewer APB accesses) without dropping a check: S28's bench
runs took 38.4 s of simulation (41 to 42 s before).

Whole runs
----------

S26 is ``signoff run signoff/rsi_port.toml -j 6 --record`` on P11c with
the former bench: SIGNOFF PASS, 28 passed (setup +32.3 ps, hold +5.1 ps,
power 19.429 mW, die area 20,435 um2 against the goal of 20,500). S27, the
top's whole run on T17m with S26, passed its first 28 checks (ir at 1.42%
and 1.23%, setup, hold, mutants, lvs) and was stopped during drc, so
that the machine could take the runs of the new bench.

S28 is ``signoff run signoff/rsi_port.toml -j 12 --record`` on P11c with
the new bench: SIGNOFF PASS, 28 passed, power 19.436 mW, mutants 30 of 30
and control 20 of 20 by the design's own bench alone, line and branch
coverage 100% (670 and 223 points).

S29 is ``signoff run signoff/marten_rsi.toml -j 12 --record`` on T17m with
S28: SIGNOFF PASS, 29 passed. Both levels are therefore signed off on the
current limits, with ``signoff/pending`` empty.

.. code-block:: text

   PASS  ir      drop/VDD 1.424 % (at most 2), 9.97 mV at u_port1 (213.168, 85.32)
                 drop/VSS 1.228 % (at most 2), 8.6 mV at u_port3 (489.264, 85.317)
   PASS  goals   die_area_um2 pass 2.0028e+05 (at most 2.005e+05)
   PASS  levels  rsi_port: build/signoff/rsi_port/report.json says PASS
   figures: ... power_mw=159.27 ... setup_slack_ns=0.004077 hold_slack_ns=0.006189 ...
   SIGNOFF PASS marten_rsi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutants at the top caught 30 of 30 and 20 of 20, coverage was 100% (846
lines, 293 branches), and the bench took 34.9 s of simulation. The drc
deck ran on 404 of the die's 2,016 windows, with 271,198 markers in 19
rules that stock blocks break too.

The project's flat IR analysis (``make flat-ir-routed``) was run again on
T17m's and P11c's final databases, with the cell power of S28 and S29 and
the SRAMs at the specification's figures (124.105 mW in all): VDD 0.603%,
VSS 1.082%, the same drops as before the change of limits, since it takes
the SRAMs at the specification's figures in both cases. The first report
after the change had been made on the cell power of an earlier power run
(124.0 mW, the same drops); see "Hand-off set".

Thin margins
------------

The three thin margins were read again on S24, S26 and the flat analysis of
T17m. None has a cheap cure, and all pass.

- Top setup, +4.1 ps at SS on ``scan_out[0]``. The path leaves ``u_port7``
  on the falling edge from its last chain's lockup latch (0.43 ns inside
  the partition) and is captured against the output budget, which counts
  from the top's own register arrival. A cure at the cause is a retiming
  flop or latch at the top's scan output, which changes the top's scan
  stitch and reruns the top from placement.
- Partition hold, +5.1 ps at FF from ``rst_n`` to
  ``u_descriptor/store_count[1]``. The input's minimum budget of 0 counts
  from the reference register (``u_cfg_hop/response_data[14]``, 170.5 ps),
  while the capturing leaf of ``clk_regs`` arrives at 225.3 ps. A larger
  hold margin on the input would rebuild the partition and then the top.
- Flat hold, +5.4 ps at FF from ``frame_timestamp[40]`` to the scan input of
  ``frame_timestamp[36]`` inside ``u_port0``, a direct shift hop. More
  hold padding on the partition's shift paths would rebuild both levels.

Partition ECO stage
-------------------

The partition's trial ECO on the routed database (``make flow-port-eco``)
never fed the final database, and the partition meets setup and hold
without it, so the stage and its script were taken out of the flow.

Hand-off set
------------

``make handoff`` gathers both levels' views, one resolved SDC a mode and
the flat timing reports into ``build/handoff``, and ``make handoff-check``
compares the set with ``handoff/manifest.csv``, the pin order with the
final databases and the partition budgets with the configuration, the plan
and the SDCs. The first whole check on S28 and S29 failed on the manifest:

.. code-block:: text

   < rsi_port/rsi_port_func.sdc,258764,91bc59c1...
   > rsi_port/rsi_port_func.sdc,258764,46ad8826...

The two SDCs held the same lines in another order. ``write_sdc`` writes the
derates of library cells in hash order, one line for each corner's library.
These lines commute, so ``scripts/handoff_sdc.tcl`` now sorts each run of
them, and all four SDCs came out byte for byte the same from two further
sessions. The manifest was written again with the flat timing reports in
the set (88 files).

The parallel own checks of ``make signoff`` were tried on S28 and S29 in
the working build (``make -k signoff-scripts``, three jobs): scan shift,
targets, flat timing, flat IR, the four-state check and the pin and
budget checks passed, and the manifest check failed on one file:

.. code-block:: text

   < flat_reports/tables/placements.inc,12058,b3f5e019...
   > flat_reports/tables/placements.inc,12058,9d638805...

The placement table gives the flat IR analysis's total power, and the
flat IR report that the manifest had been written from was older than S28
and S29's power runs: it read 124.0 mW, the new one 124.105 mW (124.1),
with every node's drop unchanged. The manifest and the committed tables
(``make flat-handoff``) were written again from the new report.

Release bars
------------

S30 and S31 are ``signoff run ... --release`` at each level on the same
layouts in the working build (``-j 8`` and ``-j 12``, each with its own
``--out``), ahead of the release run from a clean clone. S30 gave SIGNOFF
PASS with 29 passed, its record check comparing every figure with S28's.
S31 gave SIGNOFF PASS on T17m with S28, 30 passed, its record check
comparing every figure with S29's.

Release 1.0
-----------

Release 1.0 is commit ``6e207b9``. The release run was made in a clean
clone of the repository with an empty build folder under ``/var/cache``.
The clone was made at ``70642ae`` (the split job counts of ``make
signoff``) and moved on to ``6e207b9`` at 17:56, while the partition was
in detailed routing and before any sign-off run; ``6e207b9`` changes only
the hand-off manifest, the committed flat tables and text, which no flow
stage reads (see "Hand-off set").

``make -j2 signoff`` ran from 16:53 to 21:54 (5 h 0 min 32 s wall), exit 0:

.. code-block:: text

   partition  synth 16:55, place 16:59, tree 17:03, global route 17:15,
              detailed route 18:39, final 18:43, views 18:47
   top        synth 17:02, place 17:07, tree 19:04, global route 19:14,
              detailed route 19:58, final 20:06
   S32        signoff run signoff/rsi_port.toml -j 6 --record, 18:47 to 19:19
   S33        signoff run signoff/marten_rsi.toml -j 12 --record, 20:06 to 21:08
   own checks 21:08 to 21:54, three jobs at a time

   check_targets: PASS
   SCAN SHIFT PASS: rsi_port, 4 chains
   SCAN SHIFT PASS: marten_rsi, 5 chains
   clock_report and flat_timing, slow and fast, func and shift: PASS (8 sessions)
   flat ir: PASS at 124.105 mW
   XCHECK PASS: 2710 clk and 304 pclk cycles checked, 0 unknowns during initialisation, ...
   handoff budgets check: PASS
   handoff pins check: PASS
   handoff manifest check: PASS
   rsi_port: SIGNOFF PASS rsi_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   marten_rsi: SIGNOFF PASS marten_rsi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's stage keys equal those of the working build, and its
final netlist and views are the same files. The top's keys from the clock
tree on differ, since they hash the partition views' content and the GDS
carries its dates, but its final netlist is the same file as T17m's, and
the manifest check found all 88 hand-off files equal to the committed
manifest (GDS dates and SPEF date lines aside, as the manifest states).
S32 and S33 gave every figure of S28 and S29 (``runs/signoff.csv`` came
out unchanged): partition setup +32.3 ps, hold +5.1 ps at FF, 19.436 mW;
top setup +4.1 ps at SS on ``scan_out[0]``, hold +6.2 ps at FF, IR
1.424% VDD and 1.228% VSS, 159.27 mW, die 200,283 um2; mutants 30 of 30
and 20 of 20 and coverage 100% at both levels.

S34 is ``signoff run signoff/rsi_port.toml -j 6 --release --out
build/release/rsi_port`` in the same clone and build, 19:19 to 19:49,
beside the top's flow: SIGNOFF PASS, 29 passed, the record check
comparing 16 figures with ``runs/signoff.csv``. S35 is ``signoff run
signoff/marten_rsi.toml -j 8 --release --out build/release/marten_rsi``,
21:08 to 22:29, beside the own checks until 21:54: SIGNOFF PASS, 30
passed, the record check comparing 17 figures with ``runs/signoff.csv``.
Both levels of release 1.0 passed ``make signoff`` and the release bars
in that run, with nothing open in ``signoff/pending``. The run does not
repeat in every build, as the next section shows.

Liberty arc order
-----------------

A second clean build of ``cc71e74`` with ``make -j2 signoff`` gave both
levels SIGNOFF PASS with the figures of S32 and S33, and every own check
passed but the hand-off manifest, which differed in one of 88 files:

.. code-block:: text

   < marten_rsi/marten_rsi_typical.lib,1023487,53e9323d...
   > marten_rsi/marten_rsi_typical.lib,1023487,49ad24ff...

The two ``timing()`` groups of the top's pin ``rst_n``, one related to
``pclk`` and one to ``clk``, came out in the other order. The order that
``write_timing_model`` gives a pin's arcs of different clocks changes
from session to session, so release 1.0's ``make signoff`` passes only
when that order happens to match the committed manifest. The partition
has one clock and was not affected.

Each Liberty view of both levels, at every corner, now passes through
``flow/common/lib_order.py`` after it is written. It sorts each pin's
timing groups by related pin and keeps their order within one related
pin, which the tool writes in a fixed sequence, and it stops if the
reordered file does not hold the same lines. The partition's views came
out byte for byte as before, so the top's stage keys, which hash them, are
unchanged. The top's three views changed order only, and release 1.0's
manifest was written again for them.

``make views-repeat`` writes every view of both levels twice more from the
same final databases, each corner in a session of its own, and compares
each with the built view byte for byte. On P11c and T17m all twelve
writes were equal, for example:

.. code-block:: text

   views-repeat: rsi_port slow write 2: equal (baf91e0fa7fe)
   views-repeat: marten_rsi typical write 1: equal (09f95c4c4b1f)
   views-repeat: marten_rsi typical write 2: equal (09f95c4c4b1f)
   views-repeat: PASS

Compared against the top's views as release 1.0's working build had them,
written before the fixed order (``make views-repeat VIEWS_REPEAT_COUNT=1
VIEWS_REPEAT_TOP=...``), the check fails as it should:

.. code-block:: text

   views-repeat: rsi_port typical write 1: equal (c6ed56c0a035)
   views-repeat: marten_rsi slow write 1: DIFFERS
   views-repeat: marten_rsi fast write 1: DIFFERS
   views-repeat: marten_rsi typical write 1: DIFFERS
   views-repeat: FAIL
