Release 1.1: error frames on the miss queue
===========================================

From release 1.1 a frame of 64 bytes or more that ends with ``mac_error``
takes its descriptor's queue from ``CONTROL.MISS_QUEUE``, on a hit as on a
miss, so that the host queue engine never finds a damaged frame on one of
its time-sensitive queues. Hit, stream ID, key type, length, timestamp and
the error bit stay as in release 1.0, the stream counts are still not
updated, and no other outcome changes. In the RTL the queue field of
``res_descriptor`` in ``rtl/port/rsi_lookup.sv`` becomes
``best_hit & ~info_error ? best_queue : miss_queue``. The change is made
as an ECO on the released partition, so the 1.0 RTL, scripts and cases in
the tree stay as released, and the function side is checked on a patched
copy of the sources.

Patch and copy
--------------

``eco/error_queue.patch`` holds every source change of the release:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/port/rsi_lookup.sv``
     - the queue select above, nothing else
   * - ``model/rsi_model.py``
     - a frame with the error flag takes ``CONTROL.MISS_QUEUE``
   * - ``model/gen_cases.py``
     - the error sweep at the end of ``test=drops_aborts``
   * - ``tb/marten_rsi_tb.sv``
     - the case folder is the define ``RSI_CASES``, ``tests/cases/`` by default
   * - ``doc/interface.rst``
     - the outcome row of a frame with ``mac_error``, and ``CONTROL.MISS_QUEUE``
   * - ``doc/plan.rst``
     - the bench table's row of ``drops_aborts``

The patch is written by ``make eco-patch`` from an edited copy in
``build/eco/edit``, which ``make eco-edit`` makes from the tree and the
committed patch. ``make eco-source`` rebuilds ``build/eco/source`` on every
call. It copies ``rtl/``, ``model/``, ``tb/``, ``doc/``, ``tests/`` and
``designs/``, applies the patch with ``patch -p1 --fuzz=0`` and stops on
any reject, regenerates the cases there with the patched model, and points
both design descriptions at the copy. The patch carries no cases. Seven of
the twelve case files change under the patched model (every run with
error frames on hits, ``tables`` among them), and all of them are written
in the copy. A patch that carried cases would be compared with the
regenerated ones.

The design check requires every file that a description names to exist,
so the two flow settings files and the two SDCs are copied unchanged
beside the patched sources. The bench opens its cases by a path from the
project's root, where ``signoff`` runs it, so the copy's descriptions set
``RSI_CASES`` to the copy's case folder. Both ECO configurations
(``signoff/rsi_port_eco.toml`` and ``signoff/marten_rsi_eco.toml``) read
the copy's design descriptions, and the partition's names the copy's FIFO
bench.

Error sweep
-----------

The sweep follows the run's miss-queue traffic. On every port, the IP,
null and source streams (way 0, way 1 and the stash) get six frames each
in the order good, error, good, error, error, good, at the 6-cycle minimum
spacing, 64 to 100 bytes long, with the error flag in a random beat. Two
rounds run with the entries in place and two after the host has emptied
them. The rounds of each half write ``MISS_QUEUE`` values *v* and *v* XOR
7 on each port, and while the entries are in place neither value is a
queue of that port's entries, so a wrong choice of queue shows in every
bit. The sweep gives 576 descriptors: 48 error hits and 48 good hits of
each key type, 144 good and 144 error misses, 96 of the misses with an
IP key formed. The bench compares every descriptor whole, and the run
ends with an exact read of every stream's counts, which an error frame
counted or a good frame lost would break.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench on ``main`` (F10)
     - Copy's bench (F9)
   * - ``test=drops_aborts``
     - 38,978 clk cycles
     - 44,701 clk cycles
   * - twelve runs
     - 958,403 clk cycles
     - 964,126 clk cycles
   * - bench simulation (``rtl_simulation_s``)
     - 32.5 s
     - 32.6 s

F10 is ``signoff run signoff/marten_rsi.toml --only lock,design,bench -j
3`` on the rebased tree, whose bench and cases are those of ``main``
(SIGNOFF PARTIAL, 3 passed). The sweep adds 5,723 clk cycles, 0.6% of the
twelve runs. The simulation times vary by a few seconds with the other
work on the machine, and all runs stay under the design description's
40 s.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - F1
     - ``signoff run signoff/marten_rsi_eco.toml --only lock,design,bench -j 3``, copy with the RTL line and the case define only (1.0 model and cases)
     - bench FAIL, 7 of 12 runs: the 1.0 bench refuses the 1.1 RTL
   * - F2
     - ``signoff run signoff/marten_rsi_eco.toml --only lock,design,bench,coverage,mutants -j 3``, first patch
     - SIGNOFF PARTIAL, 5 passed: lines 846 of 846, branches 293 of 293, mutants 30 of 30 and control 20 of 20 (12.1 min)
   * - F3
     - ``signoff run signoff/rsi_port_eco.toml --only lock,design,bench -j 3``, first patch
     - SIGNOFF PARTIAL, 3 passed
   * - F4
     - ``make eco-mutants``, first patch
     - ECO MUTANTS PASS, 37 of 37 (17.5 min)
   * - F5
     - ``scripts/eco_mutants.py`` on the 1.1 RTL with the 1.0 bench, model and cases
     - ECO MUTANTS FAIL: the copy without a mutant fails ``test=drops_aborts``
   * - F6
     - ``scripts/eco_mutants.py --runs test=workload`` on the copy
     - ECO MUTANTS FAIL: 34 of 37 caught, ``miss_queue`` bits 0 to 2 stuck at 0 survive
   * - F7
     - F1's command on the copy with ``rsi_lookup.sv`` of release 1.0
     - bench FAIL, 7 of 12 runs
   * - F8
     - ``make eco-function``, corrected patch
     - both sign-off runs as F2 and F3 (5 and 3 passed), the mutant check stopped after 13 mutants, all caught, for the rebase
   * - F9
     - ``make eco-function`` after the rebase onto ``main``
     - passes whole in 31.2 min: marten_rsi 5 passed (lines 846 of 846, branches 293 of 293, mutants 30 of 30 and control 20 of 20), rsi_port 3 passed, ECO MUTANTS PASS 37 of 37 (16.7 min)
   * - F10
     - ``signoff run signoff/marten_rsi.toml --only lock,design,bench -j 3`` on the rebased tree
     - SIGNOFF PARTIAL, 3 passed (the bench of ``main``, for the figures above)

The first patch spaced each sweep frame by its own length instead of the
length of the frame before it, so 157 of the sweep's 80- and 100-byte
frames started inside the 6-cycle spacing and were ignored, as the
interface manual requires for such a start beat. Only 419 descriptors
came out of the sweep. The spacing was corrected, and F7 to F9 ran on
the corrected patch. F1 to F8 ran before the rebase below, F9 after it.

Rebase
------

The bench fixes (the drawn ``pclk`` phase and the destination-table
races of ``tables``) and the physical ECO landed on ``main`` while this
work went on, and the branch was rebased onto them. The patch's hunk that
names the case folder sits three lines below the ``pclk`` phase, so it no
longer applied without fuzz, and ``make eco-source`` stopped on it:

.. code-block:: text

   patching file tb/marten_rsi_tb.sv
   Hunk #2 FAILED at 1110.
   1 out of 2 hunks FAILED
   make: *** [scripts/eco_source.mk:21: eco-source] Error 1

The hunk was made again in an edited copy of the new tree and the patch
rewritten by ``make eco-patch``. The other hunks only moved (67 lines in
``gen_cases.py``). Both ECO configurations now carry the physical side's
files, frozen table and goals, and the partition's names the copy's FIFO
bench. ``flow/eco/eco.mk`` names the copy's absolute path
``ECO_SOURCE``, so the function side's make files call the copy
``ECO_COPY``.

Release 1.0 RTL under the new bench
-----------------------------------

F7 ran the copy's bench, model and cases with the 1.0 ``rsi_lookup.sv``.
Every run with an error frame on a hit fails at that frame, whose
descriptor arrives with the stream's queue instead of the miss queue (the
line gives the expected descriptor):

.. code-block:: text

   FAIL  bench        9 of 16 items passed, 74 s
     fail run/test=workload: BENCH FAIL: lane 0 valid 1, expected port 1: stream 60 queue 0 length 64 hit 1 type 2 error 1 vid 990 pcp 7 ethertype 0800 ip 0 time 16042133399515555119 (cycle 18371, time 20576000)
     fail run/test=reset_core: BENCH FAIL: lane 1 valid 1, expected port 4: stream 178 queue 0 length 64 hit 1 type 2 error 1 vid 2554 pcp 3 ethertype 0800 ip 0 time 16042133399515547130 (cycle 10381, time 11627000)
     fail run/test=reset_apb: BENCH FAIL: lane 0 valid 1, expected port 2: stream 96 queue 0 length 64 hit 1 type 3 error 1 vid 1937 pcp 6 ethertype 0800 ip 1 time 16042133399515547280 (cycle 10533, time 11798000)
     fail run/test=reset_both: BENCH FAIL: lane 1 valid 1, expected port 5: stream 217 queue 0 length 64 hit 1 type 1 error 1 vid 3059 pcp 3 ethertype 22f0 ip 0 time 16042133399515554692 (cycle 17944, time 20098000)
     fail run/test=init_traffic: BENCH FAIL: lane 0 valid 1, expected port 2: stream 98 queue 0 length 64 hit 1 type 2 error 1 vid 1939 pcp 2 ethertype 88f7 ip 0 time 16042133399515547172 (cycle 10425, time 11677000)
     fail run/test=tables: BENCH FAIL: frame of cycle 29182 racing table write 0: stream 204 queue 6 length 64 hit 1 type 2 error 1 vid 2952 pcp 2 ethertype 0800 ip 1 time 16042133399515565940 is none of its outcomes (cycle 29194, time 32698000)
     fail run/test=drops_aborts: BENCH FAIL: lane 1 valid 1, expected port 5: stream 217 queue 0 length 64 hit 1 type 1 error 1 vid 1410 pcp 5 ethertype 22f0 ip 0 time 16042133399515548337 (cycle 11618, time 13013000)

F1, the other way round, gave the same seven failures with the stream's
queue expected (for example ``reset_core``, stream 178, queue 5 expected).

Mutants of the select
---------------------

``make eco-mutants`` (``scripts/eco_mutants.py``) plants each single
mutant of the changed select in its own copy of ``rsi_lookup.sv``, builds
the top's bench with Verilator and runs ``test=drops_aborts``. A mutant is
caught when the run fails or hangs (300 s). The copy without a mutant is
built and run first, and the check fails if it does not pass. The
mutants, each one bit of one operator, condition or signal inverted or
stuck:

.. list-table::
   :header-rows: 1

   * - Group
     - Mutants
   * - error term
     - ``~`` dropped, ``info_error`` stuck at 0 and at 1
   * - hit term
     - ``best_hit`` stuck at 0 and at 1, inverted
   * - operator and condition
     - ``&`` as ``|``, the condition inverted, stuck at 0 and at 1
   * - queues
     - each bit of ``best_queue`` and of ``miss_queue`` inverted, stuck at 0 and at 1
   * - result
     - each bit of the selected queue inverted, stuck at 0 and at 1

The RAM models are the kit's with a plain write (the kit's model ORs new
data into the old word), and the clock gate is the project's cell model
from ``tb/scan/scan_cells.v``. F4 and F9 caught all 37. F5 is the check on
a bad input: the 1.1 RTL with the 1.0 bench, which expects the stream's
queue on error hits:

.. code-block:: text

   ECO MUTANTS FAIL: the copy without a mutant fails test=drops_aborts: BENCH FAIL: lane 1 valid 1, expected port 5: stream 217 queue 3 length 64 hit 1 type 1 error 1 vid 1410 pcp 5 ethertype 22f0 ip 0 time 16042133399515548337 (cycle 11618, time 13013000)

F6 gives the copy's own bench a run that leaves ``MISS_QUEUE`` at 0
throughout (``test=workload``), so that no stuck-at-0 bit of the miss
queue can show:

.. code-block:: text

   miss_queue_0_stuck_0     survived   test=workload
   miss_queue_1_stuck_0     survived   test=workload
   miss_queue_2_stuck_0     survived   test=workload
   ECO MUTANTS FAIL: 34 of 37 mutants caught by test=workload in 16.6 min; not caught: miss_queue_0_stuck_0, miss_queue_1_stuck_0, miss_queue_2_stuck_0

Weaknesses
----------

- Neither check isolates the sweep. In F7 every failing run stops at the
  first error frame of its older traffic (``drops_aborts`` at cycle
  11,618), and in F4, F8 and F9 every mutant is caught by cycle 26,145,
  before the sweep starts, by the run's error frames on hits, its good
  hits and its misses under ``MISS_QUEUE`` equal to the port number. What
  the sweep adds (every key type, two values of ``MISS_QUEUE`` a half,
  misses with an IP key, error frames back to back with good frames) is
  checked descriptor by descriptor but was not shown to catch a fault that
  the rest misses.
- The expected descriptors exist only in ``build/eco/source`` after
  ``make eco-source``. The patch does not show them.
- Every race frame of ``test=tables`` carries ``mac_error``. Under release
  1.1 all outcomes of such a frame carry ``MISS_QUEUE`` (5 there), so the
  queue no longer tells them apart. Stream ID, hit and key type still do.
- A ``CONTROL`` write that lands in the cycle in which an error frame
  resolves is neither specified nor tested, as for misses in release 1.0.
- The partition's FIFO bench sends only misses, so it cannot see the
  change. It is named in ``signoff/rsi_port_eco.toml`` with the copy's
  path, but only coverage and mutants run it, and neither ran at the
  partition.
- The mutant check builds its own models and Verilator command, close to
  those of ``signoff`` but not the same. Gate-level simulation of the copy
  was not run, since the netlists come from the physical ECO.
- ``make eco-function`` was seen to pass whole (F9) but not to fail whole.
  Its parts were seen to fail: the sign-off runs in F1 and F7, whose
  verdict line the target rejects, and the mutant check in F5 and F6.
