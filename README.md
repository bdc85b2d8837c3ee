# Marten-RSI

Marten-RSI is the receive stream identification and queue steering block of
an eight-port 100GbE time-sensitive end-station NIC, in ASAP7 at 892.86 MHz.
Each port has a hardened partition, `rsi_port`, which parses every frame,
forms its 802.1CB stream keys, looks them up in a two-way cuckoo table with
a stash, counts the stream's frames and octets in SEC-DED protected SRAM, and
emits a 128-bit descriptor. The top, `marten_rsi`, places the partition eight
times in a row, bridges APB into the core clock, chains configuration and
time through the partitions, and merges the eight descriptor streams onto two
lanes to the host queue engine.

The design on `main` carries two repairs of `rsi_port` made after release
1.1 (a one-beat runt after a frame of 1,024 beats or more was delivered as
a 16,383-byte frame, and an `ECC_INJECT` write that met the update taking
the previous flips was lost), each with a bench case that fails on the old
RTL, and release 1.1's change (error frames take `CONTROL.MISS_QUEUE`) as
part of the RTL. Both levels went through the flow again from synthesis
(P12, T18) with a new list of threshold-voltage swaps on the routed top
(T18e), and `signoff run --record` gave SIGNOFF PASS at both levels (S49,
`rsi_port`, 28 passed; S51, `marten_rsi` with S49, 29 passed). The own
checks passed on those runs: scan shift of every chain, the four-state
check, the target checks, flat timing and flat IR, and the hand-off
checks against the manifest, pin order and budgets written from these
layouts. In a clean clone of `01e647e` with an empty build, under an empty
environment, `make -j2 signoff` rebuilt both levels from the committed
files in 2 h 39 min on 15 cores with the same final netlists and figures
(S52, `rsi_port`, and S53, `marten_rsi`, both SIGNOFF PASS with the lock
check passing) and passed every own check, the hand-off set equal to
`handoff/manifest.csv`. The bench (`test=reset_core`) and the
four-state check now also read every register of a partition after a
core reset, having set each writable one away from its reset value
before it ([runs/register_resets.rst](runs/register_resets.rst)); with
them, `make -j2 signoff` at `be98791` with an empty build gave SIGNOFF
PASS at both levels again (S54, `rsi_port`, 28 passed; S55,
`marten_rsi`, 29 passed) with the same figures, every own check passing
and the hand-off set equal to the manifest. No run with the release bars
(`--release`) was made of this state. The record is
[runs/repairs.rst](runs/repairs.rst). Release 1.1's ECO flow
(`flow/eco/`, `eco/error_queue.patch`, `signoff/*_eco.toml`,
`scripts/checks_eco.mk` and `scripts/eco_*`) stays in the tree but is
no longer part of the build or CI; it runs at commit `4792971`.

| | Release 1.1 (S47, S48) | `main` (S49, S51) |
|---|---|---|
| rsi_port cells (synthesis count), cell area | 25,986, 4,606.27 um2 | 25,948, 4,571.3 um2 |
| rsi_port die, marten_rsi die | 126.14 x 162.00 um, 1,117.15 x 179.28 um | 125.71 x 162.00 um, 1,113.70 x 179.28 um |
| Setup slack at SS, rsi_port / marten_rsi | +32.3 / +4.0 ps | +42.1 / +6.4 ps |
| Hold slack at FF, rsi_port / marten_rsi | +5.2 / +6.2 ps | +6.2 / +4.3 ps |
| Power (estimate), rsi_port / marten_rsi | 19.438 / 159.28 mW | 19.34 / 158.42 mW |
| Static IR drop (estimate), rsi_port / marten_rsi | 0.45% / 1.42% | 0.42% / 1.42% |
| Wire length, rsi_port / marten_rsi | 241,602 um / 361,815 um | 240,608 um / 362,238 um |
| Flat worst setup at SS, hold at FF | +5.3 ps, +5.4 ps | +5.6 ps, +4.3 ps |

**Release 1.0** is commit `6e207b9`. In a clean clone of it, `make -j2
signoff` rebuilt both levels from the committed files to GDS, views and
the hand-off set, gave SIGNOFF PASS at both levels (run S32, `rsi_port`,
28 passed; run S33, `marten_rsi` with S32, 29 passed), and passed every
own check on the routed design: scan shift of all chains, the target
checks and flat timing, flat IR, the four-state reset check, and the
hand-off checks (manifest of 88 files, pin order of both levels, partition
budgets). `signoff run --release` then gave SIGNOFF PASS at both levels on
the same build (S34, `rsi_port`, 29 passed; S35, `marten_rsi` with S32, 30
passed), each comparing its figures with `runs/signoff.csv`. The rebuilt
layouts are those of P11c and T17m (the same final netlists, and the same
hand-off set by the manifest, dates aside), and every figure equals S28's
and S29's. The clone was made at `70642ae` and moved on to `6e207b9`
before its first sign-off run; that commit changes only the manifest, the
flat tables and text, which no flow stage reads. `signoff/pending` is
empty. The run is recorded in
[runs/closure.rst](runs/closure.rst), "Release 1.0". It does not repeat in
every build: a second clean build of `cc71e74` failed the hand-off manifest
check on `marten_rsi_typical.lib`, whose pin `rst_n` got its two arcs (to
`pclk` and to `clk`) in the other order, so release 1.0's `make signoff`
passes only when that order happens to match. Every Liberty view is now
written with its arcs in a fixed order, and `make views-repeat` shows
repeated writes equal byte for byte ("Liberty arc order" in the same
record).

**Release 1.1** is commit `4792971`. Its one change:
a frame that ends with `mac_error` takes its descriptor's queue from
`CONTROL.MISS_QUEUE`, hit or miss, so that no damaged frame reaches a
time-sensitive queue (interface manual, "Frame outcomes"). It is made as
an ECO on release 1.0's routed partition, which that commit's `make`
still builds and signs off (`make -j2 signoff-1.0` there): the RTL, model, bench and manual
change as the patch `eco/error_queue.patch` on a copy in `build/`, and
`flow/eco/` finds the changed cone from the two syntheses, places it in
free sites beside its pins in release 1.0's database, routes only the
touched nets in a session of their own and carries their wires back, so
that the ECO's database keeps release 1.0's module hierarchy. The top's
database is release 1.0's, its eight partition instances on the ECO'd
partition's abstract. In a clean clone of `4792971` with an empty build,
under an empty environment, `make -j2 signoff SIGNOFF_FLAGS=--release`
rebuilt release 1.0 at both levels from the committed files, applied the
ECO at both levels (8 cells added, 6 removed, none moved, 20 nets routed
again, as the cone query had predicted), gave SIGNOFF PASS with the
release bars on both ECO configurations (S47, `rsi_port-eco`, 30 passed;
S48, `marten_rsi-eco` with S47, 31 passed; nothing at the top added,
removed, moved or routed) and passed every own check on the ECO'd design:
scan shift with the chains cell for cell as release 1.0's, the four-state
check, the target checks and flat timing, flat IR, and the hand-off set
against `handoff/release-1.1/manifest.csv` with release 1.0's pin order
and budgets. The run took 4 h 41 min on 15 cores
([runs/eco.rst](runs/eco.rst), "Release 1.1").

| | Release 1.0 (S32, S33) | Release 1.1 (S47, S48) |
|---|---|---|
| rsi_port cells (synthesis count), cell area | 25,988, 4,606.14 um2 | 25,986, 4,606.27 um2 |
| Setup slack at SS, rsi_port / marten_rsi | +32.3 / +4.1 ps | +32.3 / +4.0 ps |
| Hold slack at FF, rsi_port / marten_rsi | +5.1 / +6.2 ps | +5.2 / +6.2 ps |
| Power (estimate), rsi_port / marten_rsi | 19.436 / 159.27 mW | 19.438 / 159.28 mW |
| Static IR drop (estimate), rsi_port / marten_rsi | 0.45% / 1.42% | 0.45% / 1.42% |
| Wire length, rsi_port | 241,537 um | 241,602 um |
| Frozen check against release 1.0 (added, removed, moved, rerouted) | not applicable | rsi_port 8, 6, 0, 20; marten_rsi 0, 0, 0, 0 |

![marten_rsi routed](runs/marten_rsi_route.png)

The routed top (T18e) without its M8 and M9 straps: partitions with their
SRAMs (grey) and cells (pale), the top's wires on M2 to M7 (M6 purple, M7
teal), MAC pins magenta.

![north band](runs/marten_rsi_north.png)

The north band over partitions 2 and 3 (x = 350 to 542 um, T18e): lane 0's
output stage and the skid buffers of ports 2 and 3 (flops blue, logic
green), M6 and M7 only.

![channel and taps](runs/marten_rsi_channel.png)

The channel between `u_port0` and `u_port1`: the level-2 trunk buffer at
its north end, clock wires black, partition taps red.

![H-tree](runs/marten_rsi_htree.png)

The H-tree of the top, the north 31 um of the strip with the vertical scale
four times the horizontal: trunk black, arms by level blue, cyan and
purple, taps red, the top's own roots green.

![rsi_port routed](runs/rsi_port_route.png)

The routed partition (P12): ways and counter banks grey, flops blue,
logic green, clock buffers orange, M4 grey, M5 ochre.

The pictures are drawn from the final databases by `make images`
(`flow/common/layout_image.py`).

## Targets

Slacks, power and IR drop rest on the fakeram SRAM models and are
estimates. Run names refer to [runs/index.rst](runs/index.rst). S49 and
S51 are the `signoff run ... --record` runs of `make -j2 signoff` on P12
and T18e (S51 with S49; S50, the first top run, failed only `ir`, see
[runs/repairs.rst](runs/repairs.rst)); S52 and S53, the same make in a
clean clone, and S54 and S55, the same make with the bench's register
reset section, gave the same figures. Flat figures are `make
targets-routed` on S51's netlist and parasitics with S49's in each
partition copy; the flat IR figure is `make flat-ir-routed` on T18e's and
P12's final databases with the two runs' power. The eight placements are
compared in [handoff/placements.rst](handoff/placements.rst).

| Target | Limit | Measured | From |
|---|---|---|---|
| Port rate, one 64-byte frame every 6 cycles | at least 148.8 Mframes/s | 148.81 | bench run test=workload, S49 and S51 |
| Latency, last beat in to descriptor out | at most 10 cycles | 9 | same runs |
| Setup at SS, 5% OCV, 34 ps uncertainty | slack at least 0 | rsi_port: +42.1 ps; marten_rsi: +6.4 ps (`scan_out[1]`); flat: +5.6 ps (the same path) | S49, S51, flat T18e |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | rsi_port: +6.2 ps at FF; marten_rsi: +4.3 ps at FF; flat: +4.3 ps at FF (the same shift hop in the top, `u_chain_ends` to `u_skid1`) | S49, S51, flat T18e |
| Partition utilisation | 52% (within 2 points) | 52.1% routed (cells 4,571.3, taps 63.7, SRAMs 5,617.9 of a 19,686.0 um2 core) | P12, `make targets-routed` |
| Die area (goals) | at most 20,500 um2 (rsi_port), 200,500 um2 (marten_rsi) | 20,365 um2, 199,663 um2 | S49, S51 |
| Top channels | at most 12 um | 12.00 um | T18e, `make targets-routed` |
| SLVT share of cells | at most 25% | 2.68% rsi_port, 0.79% marten_rsi, 2.52% flat | P12, T18e |
| Insertion delay | at most 600 ps | 529.5 ps flat at SS in func mode (511.1 ps in shift) | flat clock report, T18e with P12 |
| Skew over all registers | at most 100 ps | 69.0 ps flat at SS in func mode (48.7 ps in shift, 68.3 ps at FF) | same |
| Tap arrival spread, both corners | within 15 ps | 5.5 ps flat at SS, 3.5 ps at FF | same |
| Hold buffers | under 10% of cell area | 6.31% rsi_port, 5.53% marten_rsi, 6.25% flat | P12, T18e |
| Power (estimate) | none | 19.34 mW a partition, 158.42 mW the top with its eight partitions (workload, TT) | S49, S51 |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | rsi_port alone: VDD 0.39%, VSS 0.42%. marten_rsi alone, each partition's power drawn at one row across its centre: VDD 1.42%, VSS 1.29%. Flat, both grids (SRAMs at the specification's 1.5 and 2.5 mW, 123.25 mW in all): VDD 0.50%, VSS 1.12% | S49, S51, `make flat-ir-routed` on T18e and P12 |

## Status

Closed: the specification (`doc/`), the reference model, the full-size RTL
of both levels, the self-checking testbench (passing at both levels in
`signoff`), 100% line and branch coverage at both levels, mutants at both
levels (30 of 30 and 20 of 20, with the partition's control mutant 103
caught by the design's own bench), the four-state reset check, the
constraints of both levels in both modes, the scan shift simulation of
every chain of both levels (the partition's in CI), whole `signoff` runs
with SIGNOFF PASS at both levels (S28, S29), flat timing and every target
check on the routed design, the hand-off set (`make handoff`: views,
resolved SDCs, flat timing reports, the manifest, the pin order and the
partition budgets, checked by `make handoff-check`), and release 1.0:
`make -j2 signoff` whole in a clean clone (S32, S33) and `signoff run
--release` at both levels (S34, S35); release 1.1: the ECO at both levels
and `make -j2 signoff SIGNOFF_FLAGS=--release` whole in a clean clone
(S47, S48) with every own check on the ECO'd design; on `main`, the two
repairs of `rsi_port` with a failing-then-passing bench case each, both
levels laid out again from synthesis (P12, T18e), SIGNOFF PASS at both
levels (S49, S51) and every own check on those runs, and the same in a
clean clone (S52, S53); the reset value of every partition register read
after a core reset by the bench and the four-state check, and `make -j2
signoff` passing with them (S54, S55).

RTL freeze: the RTL is frozen from commit `713ab09`. Five changes came
from reports since: the time hop registers `time_in` at the partition's
pins (run G2, `runs/port_route.rst`); the merger's lane ready selects at
the registers instead of in clock-gate enables (run T4); the next head and
the granted entry come from modules of their own (T6 sign-off, -170.8 ps
on `lane0_ready`); and each skid and lane register chooses with
`lane_ready` between two precomputed next values (T7's placement, where
the take still crossed the north band through four gates). The last two
are in `runs/top_route.rst`. The fifth gives each lane an output stage
of two entries, so that `lane_ready` reaches only that stage and the skid
buffers see a registered ready (S17's setup report: -49.7 ps from
`lane0_ready` across the north band; `runs/top_route.rst`, T16). A later
RTL change needs a reason from a report, a review or a failing test,
recorded in `runs/`. After release 1.0 three more changes came in:
release 1.1's error-queue change, and the two repairs of `rsi_parser` and
`rsi_regs` ([runs/repairs.rst](runs/repairs.rst)), each from a bench case
that failed on the old RTL.

Outline for 52% utilisation: the partition's core width allows for the
growth of its cell area from the floorplan to routing measured in R3
(13.6%). P4 came out at 125.28 x 157.68 um of core (19,754.2 um2), die
126.14 x 162.00 um, and 51.4% after routing (P6 51.5%, P11 52.1%). The
top strip that follows with 12 um channels and bands is 8 x 126.14 + 9 x
12 um = 1,117.15 um by 179.28 um, built and routed in run T10. The core's
width follows the synthesised cell area, so P12 came out at 124.85 x
157.68 um of core (19,686.0 um2), die 125.71 x 162.00 um, 52.1% after
routing, and the strip at 8 x 125.71 + 9 x 12 um = 1,113.70 um (T18).

Open:

- No run with the release bars (`SIGNOFF_FLAGS=--release`) was made of
  `main`; it is not a release.
- Thin margins that pass: setup +6.4 ps at SS on `scan_out[1]` (flat
  +5.6 ps), launched on the falling edge from `u_port7`'s last lockup
  latch, and top hold +4.3 ps at FF on the shift hop from
  `u_chain_ends/centre_request_fields[6]` into `u_merger/u_skid1`, both
  held by the top's threshold-voltage swap list (`flow/marten_rsi/eco_vt.tcl`),
  which names the instances of T18's route and stops the final stage on any
  other. Each cure rebuilds at least one level, so they stand as they are.
- `inject_race` holds each attempt to one of the two legal orders but
  cannot hold the window of the interface manual ("Counter operations")
  to the cycle, since the bench cannot place a host request at a chosen
  partition cycle.
- The register reset section of `test=reset_core` holds the counter
  result registers and five event registers at 0 before its reset, so
  the bench would pass a lost reset of any of them (the four-state check
  reads them, unprobed for these). The lost reset of `inject_written` in
  `rsi_regs` passes every test; by a reading of the RTL, not a proof, no
  output can show it ([runs/register_resets.rst](runs/register_resets.rst)).
- Release 1.1's ECO lists its touched nets in an order that follows the
  database's object handles, so `eco.txt`, `touched.txt` and `wires.txt`
  do not repeat byte for byte (the same lines sorted; results the same
  files). The ECO flow is no longer built, and this stays as it was at
  `4792971`.
- The known weaknesses below: the cycle of a frame's destination-table
  read, which the top's bench cannot pin, one `pclk` start phase for all
  sign-off runs, the untested wrap of the 32-bit counts, the `scan_en`
  arcs in the top's Liberty views and equal SPEF corners. None fails a
  check; each is open with its reason there. Destination-table writes
  among a frame's reads and the bench's fixed `pclk` start phase, open at
  release 1.0, are now specified and tested
  ([runs/bench_weaknesses.rst](runs/bench_weaknesses.rst), runs S37 to
  S39).

Known weaknesses: the top's bench sees neither the partitions' descriptor
pins nor the cycle in which a host command reaches a partition. It
predicts every drop at a full descriptor FIFO from the lane pins instead,
with a model of each FIFO, skid buffer and lane output stage as the
interface manual gives them ("Descriptor" and "Merger"), and checks every
lane beat in its cycle. In `test=drops_aborts` 63 frames resolve at a full
FIFO in a cycle in which it hands one on (at least 20 are required). This
catches the partition's control mutant 103 (`output_free` stuck at 0 in
the FIFO's accept) without the FIFO bench: the partition's mutant run
without its extra bench caught 30 of 30 and 20 of 20. The FIFO bench
(`tb/rsi_port_fifo_tb.sv`, `test=backpressure`) stays as the partition's
extra bench. A table write that lands among a frame's key reads is
checked for consistency only: every frame's descriptor must be an outcome
that the manual allows, and all frames and the `TABLE_CMD` transfer must
agree on one landing cycle. The bench cannot choose that cycle, and in
`test=tables` five of the 360 frames that race stream-table writes saw a
write between two of their reads, none between the null and source reads.
Destination-table writes are raced in the same run (8 writes, 174 frames)
under the rule of the interface manual ("Table operations"): a frame
reads the table once, in the cycle of its beat 2, and takes the old or the
new entry whole. Because a frame has only that one read, the bench holds
each frame to one entry and all frames to one landing cycle, but would
also pass a design that read the table a fixed number of cycles earlier or
later. The cycle was read from the RTL and confirmed by a directed
simulation of the partition alone, which is not part of the bench. The
wrap of the 32-bit event counts is not tested, since the counts can only be
cleared and take more than 10^10 cycles to wrap. The bench starts `pclk`
at a phase drawn from its seed (4.97 ns for seed 1, 9.77 ns for seed 2),
but `signoff` gives no run a seed, so all its runs start `pclk` at
4.97 ns, although the phase drifts through every value within a run.
The top's Liberty views carry `scan_en` setup and hold arcs from the
flow's SDC, which leaves `scan_en` free
(integration notes, "Known limitations"). The three SPEF corners of each
level are equal, since the kit has one set of extraction rules.

## Required tools

- `signoff` (the machine's sign-off command; the project's sign-off)
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), with the ASAP7 platform
- Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout
- Python 3 and tclsh (tcllib)

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It regenerates the bench cases and compares them with `tests/cases/`, runs
`signoff` on the bench of both levels and on the coverage and mutants of
the top, runs the four-state reset check in Icarus, takes `rsi_port`
through global placement with the floorplan and constraint checks, runs
`signoff --early` on both levels, and shifts a pattern through the placed
partition's four scan chains. Other targets:

| Target | What it does |
|---|---|
| `make flow-port-place` | `rsi_port` from RTL to detailed placement |
| `make flow-top-place` | `marten_rsi` to detailed placement, with the placed partition's views |
| `make flow-check` | floorplan and scan targets of both placed levels |
| `make xcheck` | four-state reset check of the top in Icarus |
| `make cases` | regenerate `tests/cases/` from the model |
| `make flow-port-views` | `rsi_port` to GDS and its hand-off views (LEF, Liberty and SPEF a corner, netlist, SDC) |
| `make flow-top-final` | `marten_rsi` to its final database and GDS on the routed partition's views |
| `make scan-shift` | scan shift through every chain of both levels |
| `make flat-ir`, `make flat-ir-routed` | flat static IR of both grids from the bumps |
| `make targets-check`, `make targets-routed` | the project's target checks, and flat timing of the routed levels |
| `make views` | hand-off views of both levels into `build/views/` (GDS, LEF, Liberty and SPEF a corner, netlist, SDC) |
| `make bump-sources` | the top's bump feed points for its sign-off configuration, from its final database |
| `make flat-reports` | flat timing reports of the routed levels into `build/flat_reports/` (one sta session a corner and mode: 20 worst endpoints, hops, descriptor and ready paths, taps); reads the sign-off runs' netlists and parasitics and the flat IR report |
| `make flat-handoff FLAT_REPORTS_RUN=...` | rewrite the committed tables in `handoff/flat/` from the last flat reports |
| `make handoff` | hand-off set of both levels into `build/handoff/`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, a resolved SDC for each mode, and the flat timing reports |
| `make handoff-check` | builds the set and checks it against `handoff/manifest.csv`, the pin order in `handoff/*_pins.csv` against the final databases, and `handoff/rsi_port_budgets.csv` against the configuration, the plan and the SDCs |
| `make handoff-manifest`, `make handoff-pins`, `make handoff-budgets` | rewrite the committed hand-off files (`HANDOFF_RUN` names the run in the manifest) |
| `make images` | the layout pictures in `runs/` from the final databases |
| `make unit-cells` | the top's own synthesised cells by unit (the flow's synthesis, kept hierarchical) |
| `make views-repeat` | every Liberty view of both levels written twice more and compared byte for byte with the built ones |
| `make -j2 signoff` | both levels from the committed files to GDS and views, `signoff run --record` on each (the partition's beside the top's flow), and the own checks (scan shift of every chain and the four-state check beside the top's run; target checks, flat timing, flat IR and the hand-off checks after it); fails unless both give SIGNOFF PASS and every own check passes. `SIGNOFF_FLAGS=--release` runs both levels with the release bars instead |

`build/` holds every generated file and can be deleted; `make` rebuilds it
from the committed files.

To rebuild `main` and sign it off as in runs S52 and S53 (2 h 39 min on
15 cores):

    git clone <repository> marten-rsi && cd marten-rsi
    make -j2 signoff

`make signoff` fails unless both levels give SIGNOFF PASS and every own
check passes; the hand-off set is then in `build/handoff/`, equal to
`handoff/manifest.csv`. `SIGNOFF_FLAGS=--release` applies the release
bars, whose record check compares the figures with `runs/signoff.csv`.

Releases are named by their commits. To rebuild release 1.0 and sign it
off as in runs S32 to S35 (about five hours on 15 cores; the flow runs at
eight threads a level, which keeps the layouts the same as the recorded
ones):

    git clone <repository> marten-rsi && cd marten-rsi && git checkout 6e207b9
    make -j2 signoff
    signoff run signoff/rsi_port.toml -j 6 --release --out build/release/rsi_port
    signoff run signoff/marten_rsi.toml -j 8 --release --out build/release/marten_rsi

and release 1.1 as in runs S47 and S48 (release 1.0's stages first, since
they are the ECO's start; 4 h 41 min):

    git clone <repository> marten-rsi && cd marten-rsi && git checkout 4792971
    make -j2 signoff SIGNOFF_FLAGS=--release

which fails unless both ECO levels give SIGNOFF PASS with the release bars
and every own check passes; the hand-off set is then in
`build/handoff_eco/`, equal to `handoff/release-1.1/manifest.csv`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface (`interface.rst`), the review table, integration notes |
| `rtl/` | SystemVerilog: `port/` the partition, `top/` the top, `lib/` wrappers of SRAMs, clock gates and synchronisers |
| `tb/`, `model/`, `tests/` | testbench, Python reference model and case generator, generated cases, the Icarus check |
| `constraints/` | SDC of both levels, both modes |
| `flow/` | the flow: per-block settings and scripts, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | `signoff` configurations and design descriptions |
| `handoff/` | the committed part of the hand-off set: manifest, pin order, partition budgets, flat timing tables, the eight placements and the H-tree note; release 1.1's manifest, flat tables and placements in `handoff/release-1.1/` |
| `eco/`, `flow/eco/`, `scripts/checks_eco.mk`, `scripts/eco_*`, `signoff/*_eco.toml` | release 1.1's ECO (its patch, flow, source and function steps, own checks and sign-off configurations), kept as released; no make target or CI step of `main` uses them, and they run at commit `4792971` |
| `runs/` | run table, run records and layout pictures |
