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
signed off**. Its latest whole run, S17 on T15e (the committed top flow on
P11's views, routed to GDS, with seven threshold-voltage swaps on the
routed database), ended SIGNOFF FAIL with 26 checks passed, drc, lvs and
levels among them. Setup (-49.7 ps on `lane0_ready`) and static IR drop
(3.52% VDD, 4.99% VSS against the top's 2%, pending as a sign-off tool
item) stay open; slack and electrical failed only because the hold and
slew rows, whose misses the swaps removed, were still pending (the rows
are removed).
The lane ready inputs still miss setup
at the far skids after three approaches (the ready as the registers' last
select, the merger held at the centre, a repeater trunk).

![marten_rsi routed](runs/marten_rsi_route.png)

![rsi_port routed](runs/rsi_port_route.png)

The pictures are drawn from the GDS of T15 (top) and P11 (partition) by
`flow/common/gds_image.py`.

## Targets

Slacks and power rest on the fakeram SRAM models and are estimates. Run
names refer to [runs/index.rst](runs/index.rst). P11 and S15 come from the
partition flow of `11af5ef`; T15 and S16 from the top flow of `41fa151`
on P11's views, T15e and S17 from T15 with the final stage of `87ac57b`
(seven threshold-voltage swaps). Flat figures are `make targets-routed
TARGETS_FLOW=build/flow_t15` on S17's netlist and parasitics with S15's for
each partition copy (P11);
the flat IR figure is `make flat-ir` on T15's and P11's final databases.

| Target | Limit | Measured | From |
|---|---|---|---|
| Port rate, one 64-byte frame every 6 cycles | at least 148.8 Mframes/s | 148.81 | bench run test=workload, S15 and S16 |
| Latency, last beat in to descriptor out | at most 10 cycles | 9 | same runs |
| Setup at SS, 5% OCV, 34 ps uncertainty | slack at least 0 | rsi_port: +32.3 ps (P11); marten_rsi: -49.7 ps from `lane0_ready` to the skid0 registers (58 endpoints); flat: -18.8 ps (`u_port7` scan lockup to `scan_out[0]`) | S15, S17, flat T15e |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | rsi_port: +5.1 ps at FF (P11); marten_rsi: +3.9 ps (S17; S16 before the swaps: -1.6 ps at FF, -0.2 ps at SS); flat: +11.9 ps at SS, +4.9 ps at FF | S15, S17, flat T15e |
| Partition utilisation | 52% (within 2 points) | 52.1% routed (cells 4,606.1, taps 65.3, SRAMs 5,617.9 of a 19,754.2 um2 core) | P11, `make targets-routed` |
| Top channels | at most 12 um | 12.00 um | T15, same |
| SLVT share of cells | at most 25% | 2.65% rsi_port, 3.18% marten_rsi, 2.70% flat | P11, T15 |
| Insertion delay | at most 600 ps | 580.3 ps flat at SS in func mode (569.1 ps in shift) | flat clock report, T15e with P11 |
| Skew over all registers | at most 100 ps | 114.9 ps flat at SS in func mode (106.4 ps in shift, 76.9 ps at FF): missed | same |
| Tap arrival spread, both corners | within 15 ps | 6.3 ps (SS), 4.4 ps (FF) flat | same |
| Hold buffers | under 10% of cell area | 6.89% rsi_port, 7.11% marten_rsi, 6.91% flat | P11, T15 |
| Static IR drop | at most 3% per rail (1% partition, 2% top) | rsi_port alone: VDD 0.41%, VSS 0.45% (S15). marten_rsi alone: VDD 3.52%, VSS 4.99% (S16, each partition's 30.23 mW drawn at one node at its centre; pending as a tool item, see Open). Flat, both grids (T15 with P11, SRAMs at the specification's 1.5 and 2.5 mW, 123.9 mW in all): VDD 0.66%, VSS 1.05% | S15, S16, `make flat-ir` on T15 and P11 |

## Status

Closed: the specification (`doc/`), the reference model, the full-size RTL
of both levels, the self-checking testbench (passing at both levels in
`signoff`), 100% line and branch coverage in CI, mutants, the four-state
reset check, the constraints of both levels in both modes, the scan shift
simulation of every chain of both levels (the partition's in CI), the
both levels routed to GDS from the current RTL with whole `signoff` runs
(partition P11: S15, SIGNOFF PASS; top T15: S16, SIGNOFF FAIL), flat
timing and the target checks on the routed design.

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
RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`.

Outline for 52% utilisation: the partition's core width allows for the
growth of its cell area from the floorplan to routing measured in R3
(13.6%). P4 came out at 125.28 x 157.68 um of core (19,754.2 um2), die
126.14 x 162.00 um, and 51.4% after routing (P6 51.5%, P11 52.1%). The
top strip that follows with 12 um channels and bands is 8 x 126.14 + 9 x
12 um = 1,117.15 um by 179.28 um, built and routed in run T10.

Open:

- Top: `lane0_ready` and `lane1_ready` setup at SS (-49.7 ps on
  `lane0_ready` to the skid0 registers in S17; -62.7 ps on `lane1_ready`
  in S10), pending after three approaches: the ready as the skid
  registers' last select (T6, T7), the merger held within 230 um of the
  centre (T11: 8,966 overflows in the band at placement), and a repeater
  trunk along the band (T13: 40 to 54 ps per 60 um at SS, withdrawn). In
  S16 the input budget's reference register (a skid7 tail register behind
  its clock gate, late with the 5% derate) is clocked at 551 ps and the
  skid0 register (early) at 461 ps; at the tree stage, on global-route
  estimates without derates, their groups stood at 524 and 515 ps.
- Top static IR drop (S16 and S17): 3.52% (VDD) and 4.99% (VSS) against the top's
  2%, pending as a sign-off tool item. The check draws each partition's
  30.23 mW at one node at the partition's centre, whose current enters the
  partition's M5 supply pins beside it (up to 5.7 mA in one M8 segment
  there), where the partition's current really spreads over its area and
  its own check counts the drop inside it. That power also counts the
  SRAMs at their fakeram Liberty power (15.2 mW a partition) plus the
  limits' `macro_mw` (11 mW), which the check adds, where the
  specification assumes 1.5 and 2.5 mW a macro. The top's own cells reach
  2.45% (VDD) and 3.54% (VSS) at that power. The project's flat analysis of
  both grids stands in: with each partition's cells at their sign-off
  table and the SRAMs at the specification's figures (123.9 mW in all) it
  reads 0.66% (VDD) and 1.05% (VSS), within the 3% total (`make flat-ir`
  on T15 and P11). Run S10 passed this check on T10; a run of the check
  alone on T10's layout with today's command counted 3.55 mW in all,
  without the partitions' power, so the two results are not comparable.
- Flat register skew: 114.9 ps at SS in func mode (limit 100; 125.0 ps
  before the ECO). On S16's layout the partitions' registers lie at 427
  to 510 ps flat and the top's at 490 to 552 ps: the
  top's registers are balanced to the taps plus the partition view's
  largest clock tree path (293 ps at SS), not to the partitions' mean
  register latency (about 225 ps), so the top sits about 60 ps late.
  Balancing to the mean would move the top's registers earlier and cost
  setup on the lane ready inputs, which are already short.
- Flat setup: -18.8 ps at SS in func mode from `u_port7`'s scan lockup
  latch to `scan_out[0]` (T10: -17.3 ps on the same path). Before the ECO
  the configuration chain's request to `u_port0` missed by 39.5 ps; the
  west request fields' clock gates in SLVT launch it earlier.
- The partition's routed-database ECO (`make flow-port-eco`, with new
  wires) is still a trial; the top's ECO swaps threshold voltages only.

Known weaknesses: one mutant survives in the partition's draw,
`output_free` stuck at 0 in the descriptor FIFO's accept. It drops a frame
that resolves while the FIFO holds 4 descriptors and `desc_ready` takes
one in the same cycle. A lane released just as such a frame resolves
reaches it, but the bench cannot tell that drop from a legal one, because
it does not see the partition's pins and the interface manual
("Merger") does not give the cycle in which a skid buffer's ready rises
after a stall. Table
writes that land between the probes of one frame, and the wrap of the
32-bit event counts, are not checked by the bench.

## Required tools

- `signoff` (the machine's sign-off command; the project's sign-off). One
  item is pending against the command itself: the top's static IR check
  (`marten_rsi:ir:drop/*`, see Open), for which the project's flat IR
  analysis (`make flat-ir`) stands in.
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
