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

![marten_rsi placed](runs/marten_rsi_place.png)

The partition `rsi_port` is signed off: run S15, `signoff run` on P11 (the
committed partition flow of `11af5ef`), ended SIGNOFF PASS with 27 checks
passed. The top `marten_rsi`, and so the design as a whole, is **not
signed off**. The top's latest whole run (S10, on T10 with the earlier
partition P6) fails with 23 checks passed; its fixes since (placed
abstract with SLVT implants, supply-stack geometry for M6.W.3 and
M7.AUX.3, lockup clock buffers, early derates on the partitions' views,
repair margins, the band's global routing) are in the committed top flow,
and its run on P11's views (T14) stopped at the end of global routing
(runs/top_route.rst). The lane ready
inputs still miss setup at the far skids after three approaches (the
ready as the registers' last select, the merger held at the centre, a
repeater trunk).

![marten_rsi routed](runs/marten_rsi_route.png)

![rsi_port routed](runs/rsi_port_route.png)

The pictures are drawn from the GDS of T10 (top) and P11 (partition) by
`flow/common/gds_image.py`; the later runs were not drawn.

## Targets

Slacks and power rest on the fakeram SRAM models and are estimates. Run
names refer to [runs/index.rst](runs/index.rst). P11 and S15 come from the
partition flow of `11af5ef`; T10 and S10 from the top flow of `61b24da`
on P6's views (P6: partition flow of `127950e` with the final stage of
`44d484d`). Flat figures are `make targets` on S10's netlist and
parasitics with S6's for each partition copy (P6).

| Target | Limit | Measured | From |
|---|---|---|---|
| Port rate, one 64-byte frame every 6 cycles | at least 148.8 Mframes/s | 148.81 | bench run test=workload, S15 |
| Latency, last beat in to descriptor out | at most 10 cycles | 9 | same run |
| Setup at SS, 5% OCV, 34 ps uncertainty | slack at least 0 | rsi_port: +32.3 ps (P11); marten_rsi: -62.7 ps on `lane1_ready` to the skid head registers (174 endpoints); flat: -17.3 ps (`u_port7` scan lockup to `scan_out[0]`) | S15, S10, flat T10 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | rsi_port: +5.1 ps at FF (P11); marten_rsi: -1.7 ps at FF (skid4 tail to head scan inputs, 9 endpoints); flat: -27.0 ps at SS (`u_port5` `desc_data[111]` to the skid5 tail) | S15, S10, flat T10 |
| Partition utilisation | 52% (within 2 points) | 52.1% routed (cells 4,606.1, taps 65.3, SRAMs 5,617.9 of a 19,754.2 um2 core) | S15's cell area; taps and core from P6's `make targets` |
| Top channels | at most 12 um | 12.00 um | T10, `make targets` |
| SLVT share of cells | at most 25% | 2.72% rsi_port, 3.25% marten_rsi, 2.77% flat | P6, T10 |
| Insertion delay | at most 600 ps | 611.9 ps flat at SS in func mode (600.4 ps in shift): missed | flat clock report, T10 with P6 |
| Skew over all registers | at most 100 ps | 115.8 ps flat at SS in func mode (102.8 ps in shift, 85.2 ps at FF): missed | same |
| Tap arrival spread, both corners | within 15 ps | 9.8 ps (SS), 8.3 ps (FF) flat | same |
| Hold buffers | under 10% of cell area | 6.89% rsi_port (P11, global route), 4.08% marten_rsi, 5.31% flat | P11, T10 |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | rsi_port alone (VDD 0.41%, VSS 0.45%, S15) and the top alone pass sign-off's ir (S10). Flat on the T6 placement with each copy at 29.17 mW: 3.09% (VDD) with T7's M8 grid, 2.21% with M8 straps of 0.6 um at 2.5 um | `make flat-ir` |

## Status

Closed: the specification (`doc/`), the reference model, the full-size RTL
of both levels, the self-checking testbench (passing at both levels in
`signoff`), 100% line and branch coverage in CI, mutants, the four-state
reset check, the constraints of both levels in both modes, the scan shift
simulation of every chain of both levels (the partition's in CI), the
both levels routed to GDS from the current RTL with whole `signoff` runs
(partition P11: S15, SIGNOFF PASS; top T10: S10), flat timing and the
target checks.

RTL freeze: the RTL is frozen from commit `713ab09`. Four changes came
from reports since: the time hop registers `time_in` at the partition's
pins (run G2, `runs/port_route.rst`); the merger's lane ready selects at
the registers instead of in clock-gate enables (run T4); the next head and
the granted entry come from modules of their own (T6 sign-off, -170.8 ps
on `lane0_ready`); and each skid and lane register chooses with
`lane_ready` between two precomputed next values (T7's placement, where
the take still crossed the north band through four gates). The last two
are in `runs/top_route.rst`. A later RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`.

Outline for 52% utilisation: the partition's core width allows for the
growth of its cell area from the floorplan to routing measured in R3
(13.6%). P4 came out at 125.28 x 157.68 um of core (19,754.2 um2), die
126.14 x 162.00 um, and 51.4% after routing (P6 51.5%, P11 52.1%). The
top strip that follows with 12 um channels and bands is 8 x 126.14 + 9 x
12 um = 1,117.15 um by 179.28 um, built and routed in run T10.

Open:

- Top: `lane1_ready` setup at SS (-62.7 ps in S10), pending after three
  approaches: the ready as the skid registers' last select (T6, T7), the
  merger held within 230 um of the centre (T11: 8,966 overflows in the
  band at placement), and a repeater trunk along the band (T13: 40 to
  54 ps per 60 um at SS, 130 ps short at the tree stage, withdrawn). The
  pin stands at x 562 um and the farthest skid heads at 1,011 um; at
  about 0.7 ps/um at SS plus 150 ps of local fan-out and select, the path
  needs about what the 560 ps budget leaves (about 500 ps), so the skew of
  the skid heads against the budget's reference register decides it (90 ps
  early in S10).
- Top, fixed in the flow and not yet judged by a whole run: the placed
  abstract's SLVT implants (macros), the supply stacks' M7 bends and short
  M6 fills (drc M7.AUX.3 and M6.W.3; both counts were 0 on a regenerated
  grid of T10's floorplan), the lockup latches' clock buffers (clock slew),
  the repair margins (the 1.7 ps hold and 1% slew misses), the early
  derates on the partitions' views, and the band's global routing (M6 and
  M7 derated 10%, lane cells and hold buffers padded; T12c still left 91
  overflows on M6 in the band, which the stage now leaves to the detailed
  router). Run T14 took this flow on P11's views and failed at the end
  of its global route stage: after the overflow-accepting routes and the
  platform's antenna repair, the global routes were gone (EST-0005), so
  the top was not routed or judged by sign-off in this session
  (runs/top_route.rst). Its tree stage read a tap spread of 32.1 ps at SS
  on its balancing route (T12: 12.7 ps; limit 15 ps), not yet diagnosed.
- Levels: the top is to be rebuilt on P11, the partition run that passes (T14 stopped in global routing).
- Flat, T10 with P6: insertion delay 611.9 ps and register skew 115.8 ps
  at SS (limits 600 and 100 ps); setup -17.3 ps (a partition's scan
  lockup to `scan_out[0]`); hold -27.0 ps at SS on the descriptor hops and
  -27.5 ps at FF from `scan_in[3]`. The hold misses follow from the views:
  OpenSTA's `write_timing_model` keeps only the latest output arrival and
  the largest input hold margin, without derates, and the top SDC now
  derates the views early to cover that. P8 and P9 have a register latency
  of 225 to 302 ps at SS in their views (P7: 235 to 337 ps), which brings
  the flat insertion delay under the limit by estimate (tap about 255 ps
  plus 302 ps).
- The routed-database ECO (`make flow-port-eco`) is still a trial.

Known weaknesses: mutant survivors in the top's draw (the first flop of
the APB side's busy synchroniser losing its reset, seen only in a
`TOP_STATUS` read in the first `pclk` cycle after the APB reset) and in
the partition's draw (`~in_sop` stuck at 1 in the parser's beat count, one
bit of a SEC-DED syndrome constant, the octet bypass's match stuck at 1,
`inject_taken` stuck at 0 in the error injection, and `output_free`
stuck at 0 in the descriptor's accept); each needs a bench
run that reaches it. Table writes that land between the probes of one
frame, and the wrap of the 32-bit event counts, are not checked by the
bench.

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
| `make flow-port-eco` | the trial ECO on the routed partition (not in the final database) |
| `make flow-top-final` | `marten_rsi` to its final database and GDS on the routed partition's views |
| `make scan-shift` | scan shift through every chain of both levels |
| `make flat-ir`, `make flat-ir-routed` | flat static IR of both grids from the bumps |
| `make targets-check`, `make targets-routed` | the project's target checks, and flat timing of the routed levels |
| `make bump-sources` | the top's bump feed points for its sign-off configuration |

`build/` holds every generated file and can be deleted; `make` rebuilds it
from the committed files.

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
| `runs/` | run table, run records and layout pictures |
